#!/usr/bin/env python3
"""Draw a small layout picture from a shape dump."""

import struct
import sys
import zlib

import numpy as np

COLOURS = {
    "cell": (176, 196, 222), "flop": (60, 150, 90), "macro": (90, 90, 110),
    "M5": (0, 170, 200), "M6": (230, 150, 60), "M7": (150, 80, 200), "M9": (200, 60, 60),
    "pin": (220, 0, 0), "macro_pin": (255, 220, 0),
    "clock_line": (30, 60, 200), "clock_cell": (0, 20, 120),
    "enable_line": (230, 60, 180), "enable_cell": (150, 0, 110),
}
LINES = ["enable_line", "clock_line"]
MARKS = ["enable_cell", "clock_cell"]
ORDER = ["cell", "flop", "macro", "macro_pin", "pin"]
GRID = ["M9", "M7", "M5", "M6"]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    shapes_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    kinds = ORDER[:3] + GRID + ORDER[3:] if "grid" in sys.argv[4:] else ORDER
    if "classes" in sys.argv[4:]:
        kinds = ORDER[:3] + LINES + MARKS + ORDER[3:]
    shapes = {}
    with open(shapes_path) as handle:
        for line in handle:
            kind, *numbers = line.split()
            shapes.setdefault(kind, []).append([int(n) for n in numbers])
    x0, y0, x1, y1 = shapes["die"][0]
    scale = (width - 1) / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    for kind in kinds:
        if kind in LINES:
            for x_start, y_start, x_end, y_end in shapes.get(kind, []):
                steps = int(max(abs(x_end - x_start), abs(y_end - y_start)) * scale) + 1
                xs = ((np.linspace(x_start, x_end, steps) - x0) * scale).astype(int)
                ys = (height - 1 - (np.linspace(y_start, y_end, steps) - y0) * scale).astype(int)
                image[np.clip(ys, 0, height - 1), np.clip(xs, 0, width - 1)] = COLOURS[kind]
            continue
        for box in shapes.get(kind, []):
            left = int((box[0] - x0) * scale)
            right = max(left + 1, int((box[2] - x0) * scale))
            top = height - 1 - int((box[3] - y0) * scale)
            bottom = max(top + 1, height - 1 - int((box[1] - y0) * scale))
            if kind in ("pin", "macro_pin", "clock_cell", "enable_cell"):
                left, right, top, bottom = left - 1, right + 1, top - 1, bottom + 1
            image[max(top, 0):bottom, max(left, 0):right] = COLOURS[kind]
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    write_png(png_path, image)
    print(f"image: wrote {png_path} ({width} x {height})")


if __name__ == "__main__":
    main()
