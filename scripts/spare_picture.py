#!/usr/bin/env python3
"""Draw a placed layout (DEF) as a PNG: the outline, the memories, the density of the standard cells and the spare
cells, red, or black where a spare gate is in use."""

import argparse
import os
import pathlib
import re
import struct
import sys
import zlib

MEMORIES = ("fakeram7_2048x39", "fakeram_256x64", "fakeregfile_32x46", "fakeram7_256x256")


def memory_sizes(folder):
    sizes = {}
    for memory in MEMORIES:
        text = (folder / f"{memory}.lef").read_text()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
        if not size:
            raise ValueError(f"{memory}.lef has no SIZE")
        sizes[memory] = (float(size.group(1)), float(size.group(2)))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lef"))
    args = parser.parse_args()

    text = pathlib.Path(args.layout).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units) for x, y in
           re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components or not die:
        raise SystemExit(f"{args.layout} has no COMPONENTS or DIEAREA")
    width_um = max(x for x, _ in die)
    height_um = max(y for _, y in die)
    width, height = int(width_um * args.scale) + 1, int(height_um * args.scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))
    sizes = memory_sizes(pathlib.Path(args.lef_dir))

    used = set()
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    for statement in re.findall(r"^\s*-\s+\S+\s(.*?);\s*$", nets.group(1), re.S | re.M) if nets else []:
        for inst, pin in re.findall(r"\(\s*(spare_\d+_\d+)\s+(\w+)\s*\)", statement):
            if pin in ("Y",):
                used.add(inst)

    # density of the standard cells in squares of 2 um, grey; memories dark grey; outline black
    bins = {}
    spares = []
    memories = []
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         components.group(1), re.M):
        x, y = int(x) / units, int(y) / units
        if master in sizes:
            memories.append((x, y, *sizes[master]))
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        elif re.match(r"spare_\d+_\d+$", name):
            spares.append((x, y, name in used))
        else:
            key = (int(x / 2), int(y / 2))
            bins[key] = bins.get(key, 0) + 1

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int((height_um - y1) * args.scale)), min(height, int((height_um - y0) * args.scale) + 1)):
            for px in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = colour

    peak = max(bins.values()) if bins else 1
    for (bx, by), count in bins.items():
        shade = 235 - int(150 * min(1.0, count / peak) ** 0.5)
        fill(bx * 2, by * 2, bx * 2 + 2, by * 2 + 2, bytes((shade, shade, shade)))
    for x, y, w, h in memories:
        fill(x, y, x + w, y + h, b"\x60\x70\x90")
    for x, y, in_use in sorted(spares, key=lambda spare: spare[2]):
        if in_use:
            fill(x - 1.5, y - 1.5, x + 1.5, y + 1.5, b"\x00\x00\x00")
        else:
            fill(x - 0.8, y - 0.8, x + 1.2, y + 1.2, b"\xe0\x10\x10")
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        fill(min(x0, x1), min(y0, y1), max(x0, x1) + 0.5, max(y0, y1) + 0.5, b"\x00\x00\x00")
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {width} x {height} pixels, {len(spares)} spare cells ({len(used)} in use), "
          f"{len(memories)} memories")
    return 0


if __name__ == "__main__":
    sys.exit(main())
