# Congestion map of a global route: the overflow of its congestion report summed over layers, one PNG pixel per 0.67 um.
import re, struct, sys, zlib, collections

report, tiles_file, png, die_w, die_h = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), float(sys.argv[5])
layers = sys.argv[6].split(",") if len(sys.argv) > 6 else None
scale = 1.5  # pixels per um
W, H = int(die_w * scale) + 1, int(die_h * scale) + 1
grid = [[0.0] * W for _ in range(H)]
text = open(report).read()
entries = re.split(r"\n(?=violation type)", text)
per_layer = collections.Counter()
count = 0
for entry in entries:
    box = re.search(r"bbox\s*=\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*on Layer\s*(\S+)", entry)
    if not box:
        continue
    x1, y1, x2, y2 = map(float, box.groups()[:4])
    layer = box.group(5)
    over = re.search(r"overflow:\s*(\d+)", entry)
    value = float(over.group(1)) if over else 1.0
    per_layer[layer] += value
    count += 1
    if layers and layer not in layers:
        continue
    for y in range(max(0, int(y1 * scale)), min(H, int(y2 * scale) + 1)):
        row = grid[H - 1 - y]
        for x in range(max(0, int(x1 * scale)), min(W, int(x2 * scale) + 1)):
            row[x] += value
print("entries", count, "overflow by layer", dict(per_layer))
peak = max(max(r) for r in grid) or 1.0
pixels = [[(255, 255, 255)] * W for _ in range(H)]
for y in range(H):
    for x in range(W):
        v = grid[y][x]
        if v > 0:
            t = min(1.0, v / peak) ** 0.5
            pixels[y][x] = (255, int(220 * (1 - t)), 0)
for line in open(tiles_file):
    x1, y1, x2, y2 = [int(v) / 1000.0 for v in line.split()]
    for x in range(int(x1 * scale), int(x2 * scale) + 1):
        for y in (y1, y2):
            yy = H - 1 - int(y * scale)
            if 0 <= yy < H and x < W and pixels[yy][x] == (255, 255, 255):
                pixels[yy][x] = (40, 40, 200)
    for y in range(int(y1 * scale), int(y2 * scale) + 1):
        for x in (x1, x2):
            xx = int(x * scale)
            yy = H - 1 - y
            if 0 <= yy < H and xx < W and pixels[yy][xx] == (255, 255, 255):
                pixels[yy][xx] = (40, 40, 200)
raw = b"".join(b"\x00" + bytes([c for p in row for c in p]) for row in pixels)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(png, "wb") as f:
    f.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", W, H, 8, 2, 0, 0, 0)) +
            chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print("peak", peak, "png", png, W, H)
