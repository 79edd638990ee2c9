#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# abstract_check.py    LEF abstract against the block's merged GDS
# ------------------------------------------------------------------------------

import argparse
import re
import sys
import time

import klayout.db as db

BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLY_USES = {"POWER", "GROUND"}
FAULTS_SHOWN = 40


class Faults:
    def __init__(self):
        self.count = 0

    def add(self, text):
        if self.count < FAULTS_SHOWN:
            print(f"FAIL {text}")
        self.count += 1


def stop(text):
    print(f"FAIL {text}")
    print("abstract check FAILED, it could not run")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        stop(f"{path} can't be read ({error.strerror})")


# ------------------------------------------------------------------------------
# Layer map of the kit
# ------------------------------------------------------------------------------

def read_layer_map(path):
    """Drawing, pin, fill and text layers of each metal, and the die outline"""
    layers = {}
    outline = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if name == "DIEAREA":
            outline = (number, datatype)
        elif name == "NAME" and purposes[0].endswith("/PIN"):
            layers.setdefault(purposes[0][:-4], {})["text"] = (number, datatype)
        elif "NET" in purposes:
            layers.setdefault(name, {})["drawing"] = (number, datatype)
        elif "PIN" in purposes:
            layers.setdefault(name, {})["pin"] = (number, datatype)
        elif "FILL" in purposes:
            layers.setdefault(name, {})["fill"] = (number, datatype)
    for name in BLOCK_LAYERS + [CHIP_LAYER]:
        missing = {"drawing", "pin", "fill", "text"} - set(layers.get(name, {}))
        if missing:
            stop(f"{path} gives no {', '.join(sorted(missing))} layer for {name}")
    if outline is None:
        stop(f"{path} gives no DIEAREA layer")
    return layers, outline


# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

class Unparsed(Exception):
    pass


class Abstract:
    def __init__(self):
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []


def read_lef(path, macro, dbu):
    text = re.sub(r"#.*", "", read_text(path))
    tokens = text.split()
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unparsed("the file ends inside MACRO")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while True:
            word = take()
            if word == ";":
                return words
            words.append(word)

    def coordinates(words, statement_name):
        if words[:1] == ["MASK"]:
            words = words[2:]
        try:
            values = [round(float(word) / dbu) for word in words]
        except ValueError:
            raise Unparsed(f"{statement_name} {' '.join(words)}")
        return values

    def geometry(shapes):
        layer = None
        while True:
            word = take()
            if word == "END":
                return
            if word == "LAYER":
                layer = statement()[0]
            elif word == "RECT":
                values = coordinates(statement(), "RECT")
                if len(values) != 4 or layer is None:
                    raise Unparsed(f"RECT {values}")
                shapes.append((layer, db.Polygon(db.Box(*values))))
            elif word == "POLYGON":
                values = coordinates(statement(), "POLYGON")
                if len(values) < 6 or len(values) % 2 or layer is None:
                    raise Unparsed(f"POLYGON {values}")
                points = [db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
                shapes.append((layer, db.Polygon(points)))
            elif word == "CLASS":
                statement()
            else:
                raise Unparsed(f"{word} in a PORT or OBS")

    abstract = Abstract()
    try:
        while position < len(tokens) and not (tokens[position] == "MACRO"
                                              and position + 1 < len(tokens)
                                              and tokens[position + 1] == macro):
            position += 1
        if position >= len(tokens):
            stop(f"{path} holds no MACRO {macro}")
        position += 2
        while True:
            word = take()
            if word == "END":
                if take() != macro:
                    raise Unparsed("END of another name in MACRO")
                break
            if word == "SIZE":
                words = statement()
                if len(words) != 3 or words[1] != "BY":
                    raise Unparsed(f"SIZE {' '.join(words)}")
                abstract.size = (float(words[0]), float(words[2]))
            elif word == "ORIGIN":
                words = statement()
                abstract.origin = (float(words[0]), float(words[1]))
            elif word == "PIN":
                name = take()
                pin = {"use": "SIGNAL", "shapes": []}
                while True:
                    word = take()
                    if word == "END":
                        if take() != name:
                            raise Unparsed(f"END of another name in PIN {name}")
                        break
                    if word == "PORT":
                        geometry(pin["shapes"])
                    elif word == "USE":
                        pin["use"] = statement()[0]
                    else:
                        statement()
                abstract.pins[name] = pin
            elif word == "OBS":
                geometry(abstract.obstructions)
            else:
                statement()
    except Unparsed as error:
        stop(f"{path}: can't read {error}")
    if abstract.size is None:
        stop(f"{path} gives no SIZE for {macro}")
    return abstract


# ------------------------------------------------------------------------------
# Die of the routed DEF
# ------------------------------------------------------------------------------

def read_die(path, dbu):
    units = None
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    values = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    break
                elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                    stop(f"{path} gives no DIEAREA ahead of its {words[0]}")
            else:
                stop(f"{path} gives no DIEAREA")
    except OSError as error:
        stop(f"{path} can't be read ({error.strerror})")
    if units is None or len(values) < 4 or len(values) % 2:
        stop(f"{path}: can't read its UNITS or DIEAREA")
    xs = [round(value / units / dbu) for value in values[0::2]]
    ys = [round(value / units / dbu) for value in values[1::2]]
    return db.Box(min(xs), min(ys), max(xs), max(ys)), len(xs) <= 2


# ------------------------------------------------------------------------------
# Shapes and regions
# ------------------------------------------------------------------------------

def microns(value, dbu):
    return f"{value * dbu:.3f}"


def box_text(box, dbu):
    return f"({microns(box.left, dbu)}, {microns(box.bottom, dbu)}) to ({microns(box.right, dbu)}, {microns(box.top, dbu)})"


def region_text(region, dbu, limit=3):
    boxes = [box_text(polygon.bbox(), dbu) for polygon in region.each_merged()]
    more = f" and {len(boxes) - limit} more" if len(boxes) > limit else ""
    return ", ".join(boxes[:limit]) + more if boxes else "nothing"


def placements(layout, top):
    """How often each cell below the top occurs in the flattened block"""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if counts.get(index, 0) == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + counts[index] * instance.size()
    return counts


def flat_count(layout, counts, layer_index):
    return sum(layout.cell(index).shapes(layer_index).size() * count for index, count in counts.items())


def main():
    parser = argparse.ArgumentParser(description="LEF abstract against the block's GDS")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF whose DIEAREA is the outline")
    parser.add_argument("--layer-map", required=True, help="the kit's LEF/DEF to GDS layer map")
    parser.add_argument("--macro", default="turtledove_exc")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge of the coverage check in um")
    arguments = parser.parse_args()

    started = time.time()
    faults = Faults()
    layer_map, outline_layer = read_layer_map(arguments.layer_map)

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        stop(f"{arguments.gds} can't be read ({error})")
    dbu = layout.dbu
    top = layout.cell(arguments.macro)
    if top is None:
        stop(f"{arguments.gds} has no cell {arguments.macro}")

    def layer_index(pair):
        return layout.find_layer(*pair)

    abstract = read_lef(arguments.lef, arguments.macro, dbu)
    die, rectangular = read_die(arguments.def_file, dbu)
    print(f"abstract  {arguments.lef}")
    print(f"layout    {arguments.gds}, top cell {arguments.macro}")

    # ------------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------------

    # The routed DEF's DIEAREA is the outline, since the GDS was streamed from
    # that DEF. The extent of the GDS can't stand in, because its cells and
    # wires need not reach every edge. The GDS boundary layer, where the stream
    # kept it, must carry the same box. The abstract's cell box runs from
    # -ORIGIN over SIZE.
    width, height = abstract.size
    left, bottom = -round(abstract.origin[0] / dbu), -round(abstract.origin[1] / dbu)
    cell_box = db.Box(left, bottom, left + round(width / dbu), bottom + round(height / dbu))
    if not rectangular:
        faults.add(f"DEF DIEAREA of {arguments.def_file} is a polygon, its box is compared")
    if cell_box != die:
        faults.add(f"LEF outline {box_text(cell_box, dbu)} differs from DEF DIEAREA {box_text(die, dbu)}")
    boundary = "none in the GDS"
    index = layer_index(outline_layer)
    if index is not None and not top.shapes(index).is_empty():
        drawn = db.Region(top.shapes(index)).bbox()
        boundary = "equal" if drawn == die else f"{box_text(drawn, dbu)}"
        if drawn != die:
            faults.add(f"GDS boundary {box_text(drawn, dbu)} differs from DEF DIEAREA {box_text(die, dbu)}")
    print(f"size      LEF {width:.3f} x {height:.3f} um, DEF DIEAREA {microns(die.width(), dbu)} x "
          f"{microns(die.height(), dbu)} um, GDS boundary {boundary}")

    # ------------------------------------------------------------------------------
    # LEF shapes by layer
    # ------------------------------------------------------------------------------

    known = set(layer_map)
    lef_pins = {}
    for name, pin in abstract.pins.items():
        shapes = {}
        for layer, polygon in pin["shapes"]:
            if layer not in known:
                faults.add(f"LEF pin {name} has a shape on {layer}, which the layer map lacks")
                continue
            shapes.setdefault(layer, db.Region()).insert(polygon)
        if not shapes:
            faults.add(f"LEF pin {name} has no shape")
        lef_pins[name] = {layer: region.merged() for layer, region in shapes.items()}
    obstruction = {}
    for layer, polygon in abstract.obstructions:
        obstruction.setdefault(layer, db.Region()).insert(polygon)
    obstruction = {layer: region.merged() for layer, region in obstruction.items()}
    supply_names = sorted(name for name, pin in abstract.pins.items() if pin["use"] in SUPPLY_USES)
    signal_names = sorted(name for name in abstract.pins if name not in supply_names)

    # ------------------------------------------------------------------------------
    # GDS pins by name
    # ------------------------------------------------------------------------------

    # A pin shape takes the name of the label inside it. Supply straps carry
    # one label for each net, so an unlabelled pin shape takes the net name
    # that the DEF reader stored as GDS property 1.
    gds_pins = {}
    for layer in BLOCK_LAYERS + [CHIP_LAYER]:
        pin_index = layer_index(layer_map[layer]["pin"])
        text_index = layer_index(layer_map[layer]["text"])
        labels = []
        if text_index is not None:
            for shape in top.shapes(text_index).each(db.Shapes.STexts):
                labels.append((shape.text_string, shape.text_pos))
        if pin_index is None:
            for text, point in labels:
                faults.add(f"GDS label {text} on {layer} has no pin shape")
            continue
        used = set()
        for shape in top.shapes(pin_index).each():
            if not shape.is_polygon() and not shape.is_box() and not shape.is_path():
                continue
            polygon = shape.polygon
            inside = [(text, point.x, point.y) for text, point in labels if polygon.inside(point)]
            used |= set(inside)
            names = {text for text, _, _ in inside}
            if not names and shape.property(1) is not None:
                names = {str(shape.property(1))}
            if len(names) != 1:
                faults.add(f"GDS pin shape {box_text(polygon.bbox(), dbu)} on {layer} has "
                           f"{'no name' if not names else 'names ' + ' '.join(sorted(names))}")
                continue
            gds_pins.setdefault(names.pop(), {}).setdefault(layer, db.Region()).insert(polygon)
        for text, point in labels:
            if (text, point.x, point.y) not in used:
                faults.add(f"GDS label {text} on {layer} at ({microns(point.x, dbu)}, {microns(point.y, dbu)}) "
                           f"lies on no pin shape")
    gds_pins = {name: {layer: region.merged() for layer, region in layers.items()}
                for name, layers in gds_pins.items()}

    # ------------------------------------------------------------------------------
    # Signal pins
    # ------------------------------------------------------------------------------

    compared = 0
    by_layer = {}
    for name in signal_names:
        lef = lef_pins.get(name, {})
        gds = gds_pins.get(name)
        if gds is None:
            faults.add(f"signal pin {name} of the LEF has no pin shape in the GDS")
            continue
        compared += 1
        for layer in sorted(set(lef) | set(gds)):
            mine, theirs = lef.get(layer, db.Region()), gds.get(layer, db.Region())
            if not (mine ^ theirs).is_empty():
                faults.add(f"signal pin {name} on {layer}: LEF {region_text(mine, dbu)}, "
                           f"GDS {region_text(theirs, dbu)}")
        for layer in lef:
            by_layer[layer] = by_layer.get(layer, 0) + 1
        for layer, region in gds.items():
            drawing = layer_index(layer_map[layer]["drawing"])
            metal = db.Region()
            if drawing is not None:
                metal = db.Region(top.begin_shapes_rec_touching(drawing, region.bbox()))
            if not (region - metal).is_empty():
                faults.add(f"signal pin {name} on {layer}: the GDS pin shape has no metal under "
                           f"{region_text(region - metal, dbu)}")
    for name in sorted(set(gds_pins) - set(abstract.pins)):
        faults.add(f"GDS pin {name} on {' '.join(sorted(gds_pins[name]))} is missing from the LEF")
    layers_text = ", ".join(f"{count} on {layer}" for layer, count in sorted(by_layer.items()))
    print(f"pins      {compared} of {len(signal_names)} signal pins compared with the GDS ({layers_text})")

    # ------------------------------------------------------------------------------
    # Supply pins
    # ------------------------------------------------------------------------------

    supply_index = layer_index(layer_map[SUPPLY_LAYER]["drawing"])
    straps = db.Region(top.begin_shapes_rec(supply_index)).merged() if supply_index is not None else db.Region()
    supply_text = []
    for name in supply_names:
        lef = lef_pins.get(name, {})
        for layer in sorted(set(lef) - {SUPPLY_LAYER}):
            faults.add(f"supply pin {name} has shapes on {layer}, not on {SUPPLY_LAYER}")
        shapes = lef.get(SUPPLY_LAYER, db.Region())
        if shapes.is_empty():
            faults.add(f"supply pin {name} has no {SUPPLY_LAYER} shape")
        for polygon in shapes.each():
            matches = [strap for strap in straps.interacting(db.Region(polygon)).each() if strap == polygon]
            if not matches:
                faults.add(f"supply pin {name} shape {box_text(polygon.bbox(), dbu)} is no {SUPPLY_LAYER} strap "
                           f"of the GDS")
        gds = gds_pins.get(name, {}).get(SUPPLY_LAYER, db.Region())
        if not (shapes ^ gds).is_empty():
            faults.add(f"supply pin {name}: LEF and GDS pin shapes differ at {region_text(shapes ^ gds, dbu)}")
        supply_text.append(f"{name} {shapes.count()}")
    print(f"supply    {SUPPLY_LAYER} straps of the LEF: {', '.join(supply_text)}; GDS has {straps.count()} "
          f"{SUPPLY_LAYER} shapes")

    # ------------------------------------------------------------------------------
    # Obstructions over the flattened block
    # ------------------------------------------------------------------------------

    # Each metal layer of every cell and SRAM is compared tile by tile, drawing,
    # pin and fill purposes together, against the OBS and pins of that layer.
    counts = placements(layout, top)
    print(f"{'layer':<10}{'shapes':>12}{'uncovered um2':>16}")
    for layer in BLOCK_LAYERS:
        cover = obstruction.get(layer, db.Region()).dup()
        for pin in lef_pins.values():
            cover += pin.get(layer, db.Region())
        cover.merge()
        processor = db.TilingProcessor()
        processor.dbu = dbu
        processor.threads = arguments.threads
        processor.tile_size(arguments.tile, arguments.tile)
        names = []
        shapes = 0
        for purpose in ("drawing", "pin", "fill"):
            index = layer_index(layer_map[layer][purpose])
            if index is None:
                continue
            shapes += flat_count(layout, counts, index)
            processor.input(purpose, top.begin_shapes_rec(index))
            names.append(purpose)
        uncovered = db.Region()
        if names:
            processor.input("cover", cover)
            processor.output("uncovered", uncovered)
            processor.queue(f"_output(uncovered, ({' + '.join(names)}) - cover)")
            processor.execute(f"coverage of {layer}")
        uncovered.merge()
        area = uncovered.area() * dbu * dbu
        print(f"{layer:<10}{shapes:>12}{area:>16.3f}")
        if not uncovered.is_empty():
            faults.add(f"{layer}: {area:.3f} um2 of the GDS lie outside the LEF OBS and pins, "
                       f"at {region_text(uncovered, dbu)}")
    chip_shapes = 0
    for purpose in ("drawing", "pin", "fill"):
        index = layer_index(layer_map[CHIP_LAYER][purpose])
        if index is not None:
            chip_shapes += flat_count(layout, counts, index)
    if chip_shapes:
        faults.add(f"the GDS has {chip_shapes} shapes on {CHIP_LAYER}, the chip's layer")
    for layer in sorted(set(obstruction) - set(BLOCK_LAYERS)):
        faults.add(f"LEF OBS on {layer}, which the block does not use")

    # ------------------------------------------------------------------------------
    # Reachability of the signal pins
    # ------------------------------------------------------------------------------

    # An OBS over any part of a signal pin is a fault. What stays free of OBS
    # must also touch the die edge, where the chip's wire comes in.
    edge = db.Region(die) - db.Region(die.enlarged(-1, -1))
    reachable = 0
    for name in signal_names:
        fine = True
        for layer, region in lef_pins.get(name, {}).items():
            blocked = region & obstruction.get(layer, db.Region())
            free = region - obstruction.get(layer, db.Region())
            at_edge = not free.interacting(edge).is_empty()
            if not blocked.is_empty() or not at_edge:
                fine = False
                share = 100.0 * blocked.area() / region.area() if region.area() else 0.0
                faults.add(f"signal pin {name} on {layer}: OBS covers {share:.0f}% of it, "
                           f"{'a free part reaches' if at_edge else 'no free part reaches'} the die edge")
        reachable += fine
    print(f"reach     {reachable} of {len(signal_names)} signal pins free of OBS and reachable from the die edge")

    # ------------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------------

    print(f"time      {time.time() - started:.0f} s with {arguments.threads} threads")
    if faults.count:
        shown = f", {FAULTS_SHOWN} shown" if faults.count > FAULTS_SHOWN else ""
        print(f"abstract check FAILED, {faults.count} faults{shown}")
        sys.exit(1)
    print("abstract check passed")


if __name__ == "__main__":
    main()
