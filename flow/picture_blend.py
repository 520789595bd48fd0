#!/usr/bin/env python3
"""Lay the routing layers faintly over the floorplan image and write a PNG."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# Tint and strength of each group of layers where its wires cross empty die.
# The tints are those of the legend that picture_floorplan.tcl draws.
WIRE_TINTS = {
    ("M2", "M3", "M4", "M5"): ((255, 255, 255), 0.06),
    ("M6",): ((120, 180, 255), 0.32),
    ("M7",): ((255, 150, 220), 0.25),
}

# Wires fade over cells and macros in proportion to their brightness, so the
# floorplan's colours still read.
FADE_OVER_CONTENT = 1.0

# Colours are rounded to steps of 16. The placed cells and the wires are fine
# grained, and without the rounding the picture passes 300 kB.
COLOUR_STEP = 16


def read_ppm(path):
    if not path.is_file():
        sys.exit(f"picture_blend: no {path}")
    data = path.read_bytes()
    header = re.match(rb"P6\s+(\d+)\s+(\d+)\s+255\s", data)
    if not header:
        sys.exit(f"picture_blend: {path} is not an 8-bit binary PPM")
    width, height = int(header[1]), int(header[2])
    pixels = data[header.end():]
    if len(pixels) != width * height * 3:
        sys.exit(f"picture_blend: {path} holds {len(pixels)} bytes of pixels, "
                 f"not {width * height * 3} for {width} x {height}")
    return np.frombuffer(pixels, np.uint8).reshape(height, width, 3)


def png_chunk(kind, body):
    return (struct.pack(">I", len(body)) + kind + body
            + struct.pack(">I", zlib.crc32(kind + body)))


def write_png(path, rgb):
    height, width, _ = rgb.shape
    colours, index = np.unique(rgb.reshape(-1, 3), axis=0, return_inverse=True)

    # indexed colour where the rounding leaves few enough
    if len(colours) <= 256:
        header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
        rows = index.reshape(height, width).astype(np.uint8)
        chunks = png_chunk(b"IHDR", header) + png_chunk(b"PLTE", colours.astype(np.uint8).tobytes())
    else:
        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        rows = rgb.reshape(height, width * 3)
        chunks = png_chunk(b"IHDR", header)
    scanlines = np.hstack([np.zeros((height, 1), np.uint8), rows])
    chunks += png_chunk(b"IDAT", zlib.compress(scanlines.tobytes(), 9))
    chunks += png_chunk(b"IEND", b"")
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunks)
    return len(colours)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layers", type=Path, help="folder of floorplan.ppm, blank.ppm and one PPM per routing layer")
    parser.add_argument("picture", type=Path, help="PNG to write")
    args = parser.parse_args()

    floorplan = read_ppm(args.layers / "floorplan.ppm").astype(float)

    def read_routing(name):
        image = read_ppm(args.layers / f"{name}.ppm")
        if image.shape != floorplan.shape:
            sys.exit(f"picture_blend: {name}.ppm is {image.shape[1]} x {image.shape[0]}, "
                     f"the floorplan {floorplan.shape[1]} x {floorplan.shape[0]}")
        return image[..., 0] / 255

    # The blank image holds what the viewer draws with every layer hidden,
    # which is the die outline.
    blank = read_routing("blank")
    wires = np.zeros_like(floorplan)
    for layers, (colour, strength) in WIRE_TINTS.items():
        coverage = np.zeros(floorplan.shape[:2])
        for layer in layers:
            # A pixel crossed by several layers of a group counts once.
            coverage = np.maximum(coverage, np.clip(read_routing(layer) - blank, 0, 1))
        wires += strength * coverage[..., None] * np.array(colour, float)

    brightness = floorplan.max(axis=2, keepdims=True) / 255
    picture = floorplan + wires * (1 - FADE_OVER_CONTENT * brightness)
    picture = np.clip(np.round(picture / COLOUR_STEP) * COLOUR_STEP, 0, 255).astype(np.uint8)

    count = write_png(args.picture, picture)
    height, width, _ = picture.shape
    print(f"picture_blend: {args.picture} {width} x {height}, {count} colours, "
          f"{args.picture.stat().st_size} bytes")


if __name__ == "__main__":
    main()
