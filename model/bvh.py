"""Compressed four-wide BVH nodes and the two traversals of the tile."""

import math
import struct
from fractions import Fraction

import fp24

NODE_BYTES = 64
BLOCK_BYTES = 256
MAX_DEPTH = 15
STACK_ENTRIES = 8
MAX_LEAF_TRIANGLES = 8


class Leaf:
    def __init__(self, lo, hi, triangles):
        self.lo = lo
        self.hi = hi
        self.triangles = triangles


class Node:
    def __init__(self, children):
        assert 1 <= len(children) <= 4
        self.children = children
        self.lo = [min(child.lo[axis] for child in children) for axis in range(3)]
        self.hi = [max(child.hi[axis] for child in children) for axis in range(3)]
        self.address = None


def f32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def depth_of(node):
    internal = [child for child in node.children if isinstance(child, Node)]
    return 1 + max(depth_of(child) for child in internal) if internal else 0


# quantization

def _floor_fp24_grid(value):
    """Largest value <= value with a 16-bit significand, so that RD32 and RU32 leave it unchanged."""
    if value == 0:
        return 0.0
    exponent = math.frexp(abs(value))[1]
    step = math.ldexp(1.0, exponent - 16)
    return math.floor(value / step) * step


def quantize(node):
    """Node origin, per-axis scale exponents and conservative planes of each child."""
    origin = []
    exponents = []
    for axis in range(3):
        low = _floor_fp24_grid(node.lo[axis])
        extent = Fraction(node.hi[axis]) - Fraction(low)
        if extent > 0:
            power = math.ceil(math.log2(extent / 255))
            while Fraction(2) ** power * 255 < extent:
                power += 1
            while power > -127 and Fraction(2) ** (power - 1) * 255 >= extent:
                power -= 1
        else:
            power = -127
        power = max(power, -127)
        assert power <= 128, "node too large for the scale exponent"
        origin.append(low)
        exponents.append(power + 127)

    planes = []
    for child in node.children:
        child_planes = [0] * 6
        for axis in range(3):
            scale = Fraction(2) ** (exponents[axis] - 127)
            lo = math.floor((Fraction(child.lo[axis]) - Fraction(origin[axis])) / scale)
            hi = math.ceil((Fraction(child.hi[axis]) - Fraction(origin[axis])) / scale)
            assert 0 <= lo <= hi <= 255
            child_planes[axis] = lo
            child_planes[axis + 3] = hi
        planes.append(child_planes)
    return origin, exponents, planes


# node image

class Image:
    """Node words of one scene, addressed from `base` in 32-byte words."""

    def __init__(self, base):
        self.base = base
        self.next_free = base
        self.words = {}
        self.triangle_count = 0
        self.depth = 0

    def allocate_block(self):
        address = self.next_free
        self.next_free += BLOCK_BYTES
        return address

    def add_tree(self, root):
        """Place a tree, returning the root address. Each internal node gets a block for its children."""
        depth = depth_of(root)
        assert depth <= MAX_DEPTH, "tree deeper than the trail"
        self.depth = max(self.depth, depth)
        root.address = self.allocate_block()
        pending = [root]
        while pending:
            node = pending.pop()
            self._encode(node)
            pending.extend(child for child in node.children if isinstance(child, Node))
        return root.address

    def _encode(self, node):
        internal = [child for child in node.children if isinstance(child, Node)]
        child_base = self.allocate_block() if internal else 0
        for index, child in enumerate(node.children):
            if isinstance(child, Node):
                child.address = child_base + NODE_BYTES * index
        triangle_base = node.address >> 6

        origin, exponents, planes = quantize(node)
        beat0 = 0
        for axis in range(3):
            beat0 |= f32_bits(origin[axis]) << (32 * axis)
            beat0 |= exponents[axis] << (96 + 8 * axis)
        beat0 |= child_base << 120
        beat0 |= triangle_base << 152
        beat1 = 0
        for index, child in enumerate(node.children):
            leaf = isinstance(child, Leaf)
            if leaf:
                assert 1 <= len(child.triangles) <= MAX_LEAF_TRIANGLES
                self.triangle_count += len(child.triangles)
            metadata = 0x80 | (0x40 | (len(child.triangles) - 1) if leaf else 0)
            beat0 |= metadata << (184 + 8 * index)
            for plane, value in enumerate(planes[index]):
                beat1 |= value << (48 * index + 8 * plane)

        word = (node.address - self.base) // 32
        self.words[word] = beat0
        self.words[word + 1] = beat1

    @classmethod
    def from_hex(cls, base, lines):
        image = cls(base)
        image.words = {index: int(line, 16) for index, line in enumerate(lines) if int(line, 16)}
        image.next_free = base + 32 * len(lines)
        return image

    def word_count(self):
        return (self.next_free - self.base) // 32

    def hex_lines(self):
        return [f"{self.words.get(word, 0):064x}\n" for word in range(self.word_count())]

    def read_node(self, address):
        word = (address - self.base) // 32
        return self.words.get(word, 0), self.words.get(word + 1, 0)


def triangle_address(triangle_base, child, index):
    return triangle_base << 8 | child << 6 | index << 3


class DecodedNode:
    def __init__(self, beat0, beat1):
        self.origin = [(beat0 >> (32 * axis)) & 0xFFFFFFFF for axis in range(3)]
        self.exponents = [(beat0 >> (96 + 8 * axis)) & 0xFF for axis in range(3)]
        self.child_base = (beat0 >> 120) & 0xFFFFFFFF
        self.triangle_base = (beat0 >> 152) & 0xFFFFFFFF
        self.metadata = [(beat0 >> (184 + 8 * child)) & 0xFF for child in range(4)]
        self.planes = [[(beat1 >> (48 * child + 8 * plane)) & 0xFF for plane in range(6)] for child in range(4)]

    def child_address(self, child):
        return (self.child_base & ~0xFF) | child << 6

    def triangles(self, child):
        count = (self.metadata[child] & 7) + 1
        return [triangle_address(self.triangle_base, child, index) for index in range(count)]


# rays

class Ray:
    def __init__(self, origin, reciprocal, t_min, t_max, root):
        self.origin = list(origin)
        self.reciprocal = list(reciprocal)
        self.t_min = t_min
        self.t_max = t_max
        self.root = root

    @classmethod
    def from_bits(cls, word):
        fields = [(word >> (32 * index)) & 0xFFFFFFFF for index in range(8)]
        return cls(fields[0:3], fields[3:6], fields[6], fields[7], (word >> 264) & 0xFFFFFFFF)

    def bits(self, ray_id):
        fields = self.origin + self.reciprocal + [self.t_min, self.t_max]
        word = sum(field << (32 * index) for index, field in enumerate(fields))
        return word | (ray_id & 0xFF) << 256 | self.root << 264


# traversals

class Traverser:
    """Box tests of one image with the results of each (ray, node) kept for reuse."""

    def __init__(self, image):
        self.image = image
        self.nodes = {}

    def node(self, address):
        if address not in self.nodes:
            self.nodes[address] = DecodedNode(*self.image.read_node(address))
        return self.nodes[address]

    def child_hits(self, ray, address, cache):
        if address in cache:
            return cache[address]
        node = self.node(address)
        hits = []
        for child in range(4):
            valid = node.metadata[child] >> 7
            hit = valid and fp24.box_test(ray.origin, ray.reciprocal, ray.t_min, ray.t_max,
                                          node.origin, node.exponents, node.planes[child])
            hits.append(bool(hit))
        cache[address] = hits
        return hits

    def reference(self, ray, cache):
        """Depth-first, index order, unlimited stack: (candidates, node visits)."""
        candidates = []
        visits = 0
        stack = []
        current = ray.root
        while True:
            visits += 1
            node = self.node(current)
            hits = self.child_hits(ray, current, cache)
            internal = []
            for child in range(4):
                if not hits[child]:
                    continue
                if node.metadata[child] & 0x40:
                    candidates.extend(node.triangles(child))
                else:
                    internal.append(node.child_address(child))
            if internal:
                stack.extend(reversed(internal[1:]))
                current = internal[0]
            elif stack:
                current = stack.pop()
            else:
                return candidates, visits

    def tile(self, ray, cache, visit_limit, donate_at=(), donated=None):
        """Eight-entry short stack with the restart trail: (candidates, node visits, restarts).

        Before each visit whose number is in donate_at, the slot exports its
        oldest stack entry, as on an export request, and appends its node
        pointer to donated.
        """
        candidates = []
        visits = 0
        restarts = 0
        stack = []
        restart_pending = False
        trail = [0] * 16
        depth = 0
        trail_depth = None
        current = ray.root

        def push(address, entry_depth):
            nonlocal restart_pending
            if len(stack) == STACK_ENTRIES:
                del stack[0]
                restart_pending = True
            stack.append((address, entry_depth))

        while True:
            if visits in donate_at and len(stack) >= 2 and not restart_pending:
                donated.append(stack.pop(0)[0])
            visits += 1
            assert visits <= visit_limit, "tile traversal does not terminate"
            assert depth <= MAX_DEPTH
            node = self.node(current)
            hits = self.child_hits(ray, current, cache)

            if trail_depth is not None:
                taken = trail[depth]
                for child in reversed(range(taken + 1, 4)):
                    if hits[child] and not node.metadata[child] & 0x40:
                        push(node.child_address(child), depth + 1)
                if depth < trail_depth - 1:
                    assert hits[taken] and not node.metadata[taken] & 0x40, "trail leaves the hit tree"
                    current = node.child_address(taken)
                    depth += 1
                    continue
                trail_depth = None
                assert stack or not restart_pending
            else:
                internal = []
                for child in range(4):
                    if not hits[child]:
                        continue
                    if node.metadata[child] & 0x40:
                        candidates.extend(node.triangles(child))
                    else:
                        internal.append(child)
                if internal:
                    for child in reversed(internal[1:]):
                        push(node.child_address(child), depth + 1)
                    trail[depth] = internal[0]
                    depth += 1
                    current = node.child_address(internal[0])
                    continue

            if stack:
                current, depth = stack.pop()
                trail[depth - 1] = (current >> 6) & 3
            elif restart_pending:
                restart_pending = False
                restarts += 1
                if depth == 0:
                    return candidates, visits, restarts
                trail_depth = depth
                depth = 0
                current = ray.root
            else:
                return candidates, visits, restarts

    def run(self, ray):
        """Both traversals of one ray; the tile's candidates must equal the reference's."""
        cache = {}
        candidates, visits = self.reference(ray, cache)
        tile_candidates, tile_visits, restarts = self.tile(ray, cache, 64 * visits + 64)
        assert tile_candidates == candidates, "tile traversal emits different candidates"
        return candidates, visits, tile_visits, restarts
