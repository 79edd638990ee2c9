#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# abstract_faults.py    bad copies of a LEF abstract for the checks
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

DBU = 0.001


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def to_box(words):
    return db.Box(*(round(float(word) / DBU) for word in words))


def rect_line(box):
    return "     RECT  " + " ".join(f"{value * DBU:.3f}".rstrip("0").rstrip(".") for value in
                                   (box.left, box.bottom, box.right, box.top)) + " ;\n"


def obstruction_text(layers):
    text = "  OBS\n"
    for layer, region in layers.items():
        text += f"    LAYER {layer} ;\n"
        for trapezoid in region.merged().decompose_trapezoids_to_region().each():
            if not trapezoid.is_box():
                fail(f"OBS on {layer} is not Manhattan")
            text += rect_line(trapezoid.bbox())
    return text + "  END\n"


def main():
    parser = argparse.ArgumentParser(description="moved-pin and covered-pin copies of an abstract")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True, help="signal pin that the bad copies change")
    parser.add_argument("--shift", type=float, default=5.0, help="distance the moved pin travels along its edge")
    parser.add_argument("--output", required=True, help="folder of the copies")
    arguments = parser.parse_args()

    try:
        text = open(arguments.lef).read()
    except OSError as error:
        fail(f"{arguments.lef} can't be read ({error.strerror})")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not size or not obs:
        fail(f"{arguments.lef} gives no SIZE or OBS")
    die = db.Box(0, 0, round(float(size.group(1)) / DBU), round(float(size.group(2)) / DBU))

    # ------------------------------------------------------------------------------
    # OBS and signal pin shapes by layer
    # ------------------------------------------------------------------------------

    obstruction = {}
    layer = None
    for line in obs.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and len(words) == 5 and layer:
            obstruction.setdefault(layer, db.Region()).insert(to_box(words[1:]))
        elif words:
            fail(f"OBS line can't be read: {line.strip()}")

    target = None
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = pin.group(1), pin.group(2)
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes, one expected")
        layer, *corners = shapes[0]
        if name == arguments.pin:
            target = (pin, layer, to_box(corners))
    if target is None:
        fail(f"{arguments.lef} has no signal pin {arguments.pin}")

    # ------------------------------------------------------------------------------
    # Copies
    # ------------------------------------------------------------------------------

    # The handed-over abstract has its pins cut out of the OBS already.
    opened_obs = obstruction
    opened = text

    # Moved: the pin slides along its edge
    match, layer, box = target
    step = round(arguments.shift / DBU)
    if box.left == die.left or box.right == die.right:
        moved_box = box.moved(0, step)
    else:
        moved_box = box.moved(step, 0)
    old_rect = re.search(r"RECT\s+.*?;", match.group(2)).group(0)
    new_pin = match.group(0).replace(old_rect, rect_line(moved_box).strip())
    moved = opened.replace(match.group(0), new_pin)

    # Covered: an OBS on the pin's layer over the pin
    covered_obs = dict(opened_obs)
    covered_obs[layer] = covered_obs.get(layer, db.Region()) + db.Region(box)
    covered = text[:obs.start()] + obstruction_text(covered_obs) + text[obs.end():]

    os.makedirs(arguments.output, exist_ok=True)
    for name, content in (("moved", moved), ("covered", covered)):
        with open(os.path.join(arguments.output, f"{name}.lef"), "w") as file:
            file.write(content)
    print(f"wrote moved and covered copies of {arguments.lef} to {arguments.output}: "
          f"{arguments.pin} on {layer} moved by {arguments.shift} um, then covered by OBS")


if __name__ == "__main__":
    main()
