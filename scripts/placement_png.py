#!/usr/bin/env python3
"""Small placement picture of a database: cells blue, macros grey, cells the tool added red."""
import argparse
import os
import pathlib
import struct
import subprocess
import tempfile
import zlib

import numpy

COLOURS = {"cell": (112, 144, 192), "macro": (80, 80, 80), "added": (224, 32, 32)}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    pathlib.Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=640)
    parser.add_argument("--highlight", default="isonzo_")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        boxes = pathlib.Path(folder) / "boxes.txt"
        env = dict(os.environ, PNG_ODB=args.odb, PNG_BOXES=str(boxes), PNG_HIGHLIGHT=args.highlight)
        script = pathlib.Path(__file__).with_name("placement_boxes.tcl")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], env=env, check=True,
                       capture_output=True)
        lines = [line.split() for line in boxes.read_text().splitlines()]

    _, *die = lines[0]
    x0, y0, x1, y1 = map(float, die)
    scale = args.size / max(x1 - x0, y1 - y0)
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    order = {"macro": 0, "cell": 1, "added": 2}
    for kind, *box in sorted((line for line in lines[1:] if line[0] in order), key=lambda line: order[line[0]]):
        bx0, by0, bx1, by1 = map(float, box)
        left, right = int((bx0 - x0) * scale), max(int((bx0 - x0) * scale) + 1, int((bx1 - x0) * scale))
        top, bottom = int((y1 - by1) * scale), max(int((y1 - by1) * scale) + 1, int((y1 - by0) * scale))
        if kind == "added":
            left, right, top, bottom = left - 1, right + 1, top - 1, bottom + 1
        image[max(top, 0):bottom, max(left, 0):right] = COLOURS[kind]
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    write_png(args.png, image)


if __name__ == "__main__":
    main()
