#!/usr/bin/env python3
"""Outline, pin rows per edge and supply straps of the block's LEF, for the integration notes."""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: lef_figures.py BLOCK.lef")
    text = open(sys.argv[1]).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        sys.exit("no SIZE in the LEF")
    width, height = float(size.group(1)), float(size.group(2))
    print(f"die {width:.3f} x {height:.3f} um, {width * height:,.1f} um2")

    edges = {}
    straps = {}
    for pin in re.finditer(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\s)", text, re.S):
        name, body = pin.group(1), pin.group(2)
        layer = re.search(r"LAYER (\S+) ;", body).group(1)
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)]
        if not rects:
            sys.exit(f"pin {name} has no shape")
        if "USE POWER" in body or "USE GROUND" in body:
            straps[name] = (layer, rects)
            continue
        x0, y0, x1, y1 = rects[0]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if x0 <= 0.001:
            edge, position = "west", centre[1]
        elif abs(x1 - width) <= 0.001:
            edge, position = "east", centre[1]
        elif abs(y1 - height) <= 0.001:
            edge, position = "north", centre[0]
        elif y0 <= 0.001:
            edge, position = "south", centre[0]
        else:
            sys.exit(f"pin {name} is not on an edge")
        edges.setdefault(edge, []).append((position, name, layer))

    for edge, pins in sorted(edges.items()):
        pins.sort()
        positions = [p for p, _, _ in pins]
        pitch = (positions[-1] - positions[0]) / (len(positions) - 1) if len(positions) > 1 else 0.0
        layers = sorted({layer for _, _, layer in pins})
        print(f"{edge:5s} {','.join(layers)} {len(pins):3d} pins from {positions[0]:.3f} ({pins[0][1]}) to {positions[-1]:.3f} ({pins[-1][1]}), mean pitch {pitch:.3f} um")
    for edge, pins in edges.items():
        for position, name, _ in pins:
            if name in ("clk", "ring_clk"):
                print(f"{name} at {position:.3f} um on the {edge} edge")

    for name, (layer, rects) in sorted(straps.items()):
        lefts = sorted(r[0] for r in rects)
        pitch = (lefts[-1] - lefts[0]) / (len(lefts) - 1) if len(lefts) > 1 else 0.0
        print(f"{name} {layer} {len(rects)} straps {rects[0][2] - rects[0][0]:.3f} um wide, y {rects[0][1]:.3f} to {rects[0][3]:.3f}, "
              f"west edges {lefts[0]:.3f} to {lefts[-1]:.3f}, pitch {pitch:.3f} um")


if __name__ == "__main__":
    main()
