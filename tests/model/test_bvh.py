"""Node encoding and the tile traversal against the reference traversal."""

import random
from fractions import Fraction

import pytest

import bvh
import fp24
import scenes
from bvh import Image, Leaf, Node, Traverser


def random_leaf(rng, lo, hi):
    child_lo = [rng.uniform(lo[axis], hi[axis]) for axis in range(3)]
    child_hi = [rng.uniform(child_lo[axis], hi[axis]) for axis in range(3)]
    return Leaf(child_lo, child_hi, [None] * rng.randint(1, 8))


def test_quantization_is_conservative():
    rng = random.Random(3)
    for _ in range(400):
        scale = 10.0 ** rng.uniform(-6, 6)
        offset = rng.uniform(-1e3, 1e3) * scale
        children = [random_leaf(rng, [offset] * 3, [offset + scale] * 3) for _ in range(rng.randint(1, 4))]
        node = Node(children)
        origin, exponents, planes = bvh.quantize(node)
        for child, child_planes in zip(children, planes):
            for axis in range(3):
                lower = fp24.expand_plane(fp24.rd32(bvh.f32_bits(origin[axis])), child_planes[axis],
                                          exponents[axis], False)
                upper = fp24.expand_plane(fp24.ru32(bvh.f32_bits(origin[axis])), child_planes[axis + 3],
                                          exponents[axis], True)
                m, e = fp24.decode(lower)
                assert Fraction(m) * Fraction(2) ** e <= Fraction(child.lo[axis])
                m, e = fp24.decode(upper)
                assert Fraction(m) * Fraction(2) ** e >= Fraction(child.hi[axis])


def test_node_fields_round_trip():
    rng = random.Random(4)
    inner = Node([random_leaf(rng, [0.0] * 3, [1.0] * 3) for _ in range(2)])
    root = Node([random_leaf(rng, [0.0] * 3, [1.0] * 3), inner, random_leaf(rng, [0.0] * 3, [1.0] * 3)])
    image = Image(0x100000)
    address = image.add_tree(root)
    assert address == 0x100000 and address % 64 == 0
    node = bvh.DecodedNode(*image.read_node(address))
    assert node.metadata[0] >> 6 == 3 and node.metadata[1] == 0x80 and node.metadata[3] == 0
    assert node.metadata[0] & 7 == len(root.children[0].triangles) - 1
    assert node.child_address(1) == inner.address
    assert node.child_address(1) % 256 == 64
    triangles = node.triangles(2)
    assert triangles[0] == (address >> 6) << 8 | 2 << 6
    assert all(address % 8 == 0 for address in triangles)
    assert image.hex_lines()[(inner.address - image.base) // 32] != "0" * 64 + "\n"


def run_scene(builder, seed):
    image, rays = builder(random.Random(seed))
    traverser = Traverser(image)
    restarts = 0
    for ray in rays:
        candidates, visits, tile_visits, ray_restarts = traverser.run(ray)
        assert tile_visits >= visits
        restarts += ray_restarts
    return restarts


@pytest.mark.parametrize("seed", [11, 12])
def test_tile_traversal_with_restarts(seed):
    def builder(rng):
        image = Image(scenes.NODE_BASE)
        root = image.add_tree(scenes.bushy_tree(rng, [0.0] * 3, [64.0] * 3, 0, 300))
        rays = []
        for _ in range(60):
            start = [rng.uniform(0, 64), rng.uniform(0, 64), -10.0]
            end = [rng.uniform(16, 48), rng.uniform(16, 48), 74.0]
            rays.append(scenes.segment_ray(start, end, root))
        return image, rays

    assert run_scene(builder, seed) > 0


def test_traversal_mismatch_is_caught():
    class DroppingTraverser(Traverser):
        def tile(self, ray, cache, visit_limit):
            candidates, visits, restarts = super().tile(ray, cache, visit_limit)
            return candidates[:-1], visits, restarts

    image, rays = scenes.small(random.Random(1))
    traverser = DroppingTraverser(image)
    ray = next(ray for ray in rays if Traverser(image).reference(ray, {})[0])
    with pytest.raises(AssertionError):
        traverser.run(ray)


def test_restart_mode_skips_finished_work():
    rng = random.Random(9)
    image, rays = scenes.overflow(rng)
    traverser = Traverser(image)
    checked = 0
    for ray in rays[:80]:
        cache = {}
        candidates, visits = traverser.reference(ray, cache)
        tile_candidates, tile_visits, restarts = traverser.tile(ray, cache, 64 * visits + 64)
        assert len(tile_candidates) == len(set(tile_candidates)) == len(candidates)
        if restarts:
            assert tile_visits > visits
            checked += 1
    assert checked > 5


def test_donated_subtrees_cover_the_ray():
    image, rays = scenes.overflow(random.Random(21))
    traverser = Traverser(image)
    rng = random.Random(22)
    donations = 0
    for ray in rays[:60]:
        cache = {}
        candidates, visits = traverser.reference(ray, cache)
        emitted = []
        pending = [ray.root]
        while pending:
            part = bvh.Ray(ray.origin, ray.reciprocal, ray.t_min, ray.t_max, pending.pop())
            donated = []
            donate_at = set(rng.sample(range(1, visits + 2), min(3, visits)))
            part_candidates, _, _ = traverser.tile(part, cache, 64 * visits + 64, donate_at, donated)
            emitted.extend(part_candidates)
            pending.extend(donated)
            donations += len(donated)
        assert set(emitted) == set(candidates)
    assert donations > 20


def deep_restart_tree():
    """The bench's deep restart tree: a spine of ten levels pushing child 1 at levels 0 to 8, and a chain from
    child 1 of level 1 down to depth 14, whose inner children 0 and 2 lie at depth 15 beside a leaf."""
    def leaf():
        return Leaf([0.0] * 3, [1.0] * 3, [None])

    chain = Node([Node([leaf()]), leaf(), Node([leaf()])])
    for _ in range(2, 14):
        chain = Node([chain])
    spine = Node([leaf()])
    for level in reversed(range(9)):
        spine = Node([spine, chain if level == 1 else Node([leaf()])])
    return spine


def test_deep_restart_tree():
    # The restart walks the fifteen nodes of depths 0 to 14 again, so that it reads every trail entry up to 14.
    image = Image(0x100000)
    root = deep_restart_tree()
    address = image.add_tree(root)
    one = bvh.f32_bits(1.0)
    ray = bvh.Ray([bvh.f32_bits(0.5)] * 3, [one] * 3, 0, bvh.f32_bits(100.0), address)
    traverser = Traverser(image)
    cache = {}
    candidates, visits = traverser.reference(ray, cache)
    tile_candidates, tile_visits, restarts = traverser.tile(ray, cache, 64 * visits)
    assert bvh.depth_of(root) == 15
    assert (len(candidates), visits) == (12, 33)
    assert tile_candidates == candidates
    assert (tile_visits, restarts) == (visits + 15, 1)
