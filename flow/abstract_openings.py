#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# abstract_openings.py    pin openings in a block abstract's obstructions
# ------------------------------------------------------------------------------
"""Cut every pin shape out of the obstruction of its layer.

The layout tool writes each occupied layer's obstruction over the whole
block, pins included, so a router at the chip may not land on them. Each
signal pin and each supply strap is cut out of its layer's obstruction,
which still covers all other metal of the block.
"""

import argparse
import re
import sys

import klayout.db as db

DBU = 0.001


def to_box(words):
    return db.Box(*(round(float(word) / DBU) for word in words))


def rect_line(box):
    values = (box.left, box.bottom, box.right, box.top)
    return "      RECT " + " ".join(f"{value * DBU:.3f}" for value in values) + " ;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obs:
        sys.exit(f"{args.lef}: no OBS")

    obstruction = {}
    layer = None
    for line in obs.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and len(words) == 5 and layer:
            obstruction.setdefault(layer, db.Region()).insert(to_box(words[1:]))
        elif words:
            sys.exit(f"{args.lef}: OBS line can't be read: {line.strip()}")

    # Pin shapes by layer, supply straps included
    pins = {}
    count = 0
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        for port in re.finditer(r"PORT\n(.*?)END\n", pin.group(2), re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and len(words) == 5 and layer:
                    pins.setdefault(layer, db.Region()).insert(to_box(words[1:]))
                    count += 1
                elif words:
                    sys.exit(f"{args.lef}: pin {pin.group(1)} line can't be read: {line.strip()}")
    if not count:
        sys.exit(f"{args.lef}: no pin shapes")

    body = "  OBS\n"
    for layer, region in obstruction.items():
        body += f"    LAYER {layer} ;\n"
        opened = (region - pins.get(layer, db.Region())).merged()
        for part in opened.decompose_trapezoids_to_region().each():
            if not part.is_box():
                sys.exit(f"{args.lef}: the opened OBS on {layer} is not rectangular")
            body += rect_line(part.bbox())
    body += "  END\n"

    with open(args.out, "w") as handle:
        handle.write(text[:obs.start()] + body + text[obs.end():])
    print(f"{args.out}: {count} pin shapes cut out of the OBS of {len(obstruction)} layers")


if __name__ == "__main__":
    main()
