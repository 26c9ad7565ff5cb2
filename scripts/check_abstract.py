# Block abstract against the layout

import argparse
import re
import sys
from collections import defaultdict

RESERVED_EVERY = 3
LAYER = "M7"


class Unparsed(Exception):
    pass


def statements(lines):
    """Yield the words of each statement that ends with a semicolon."""
    words = []
    for line in lines:
        line = line.split("#", 1)[0]
        for word in re.findall(r"\(|\)|;|[^\s();]+", line):
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def to_dbu(value, units):
    return int(round(float(value) * units))


def read_tech(path, units):
    """Return the M7 width and spacing, the routing layers, and the layers and M7 plates of every via of a
    technology LEF, in DEF units."""
    width = spacing = None
    routing = set()
    vias = {}
    via_layers = {}
    layer = via = None
    current = None
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and layer is not None and via is None and words[1:] == [layer]:
            layer = None
        elif layer is not None and via is None and words[:2] == ["TYPE", "ROUTING"]:
            routing.add(layer)
        elif layer == LAYER and words[0] == "WIDTH":
            width = to_dbu(words[1], units)
        elif layer == LAYER and words[0] == "SPACING" and len(words) == 3:
            spacing = to_dbu(words[1], units)
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            via_layers[via] = []
        elif via is not None and words[0] == "LAYER":
            current = words[1]
            via_layers[via].append(current)
        elif via is not None and words[0] == "RECT":
            if current == LAYER:
                vias[via].append(tuple(to_dbu(value, units) for value in words[1:5]))
        elif via is not None and words[0] == "END" and words[1:] == [via]:
            via = current = None
    if width is None or spacing is None:
        raise Unparsed("no width or spacing of %s in %s" % (LAYER, path))
    return width, spacing, routing, vias, via_layers


def read_abstract(path):
    """Return the size, pins and M7 obstructions of the one macro of a LEF, in microns as text."""
    macro = {"name": None, "size": None, "origin": ("0", "0"), "pins": {}, "obs": []}
    pin = None
    section = None
    layer = None
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro["name"] is not None:
                raise Unparsed("%s holds more than one macro" % path)
            macro["name"] = words[1]
        elif keyword == "SIZE" and section is None:
            macro["size"] = (words[1], words[3])
        elif keyword == "ORIGIN" and section is None:
            macro["origin"] = (words[1], words[2])
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [word for word in words[1:] if word not in (";", "MASK")]
            if len(values) != 4:
                raise Unparsed("%s: %s" % (path, line.strip()))
            if section == "pin":
                pin["shapes"].append((layer, tuple(values)))
            elif section == "obs" and layer == LAYER:
                macro["obs"].append(tuple(values))
        elif keyword in ("POLYGON", "VIA"):
            raise Unparsed("%s: %s" % (path, line.strip()))
        elif keyword == "END" and section == "pin" and words[1:] == [next(reversed(macro["pins"]))]:
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
    if macro["name"] is None or macro["size"] is None:
        raise Unparsed("%s has no macro with a size" % path)
    return macro


def def_sections(path):
    """Yield (section, lines) for the header lines and for each section of a DEF."""
    section = None
    lines = []
    header = []
    for line in open(path):
        words = line.split()
        if section is None:
            if words and words[0] in ("VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
                lines = []
            else:
                header.append(line)
            continue
        if words[:2] == ["END", section]:
            yield section, lines
            section = None
        else:
            lines.append(line)
    yield "HEADER", header


def generated_via(words):
    """Return the M7 plates of a via that the DEF gives by its rule's parameters."""
    value = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1]
            if key in ("VIARULE", "PATTERN"):
                value[key] = words[index + 2:index + 3]
                index += 3
            elif key == "LAYERS":
                value[key] = words[index + 2:index + 5]
                index += 5
            elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
                value[key] = [int(number) for number in words[index + 2:index + 4]]
                index += 4
            elif key in ("ENCLOSURE", "OFFSET"):
                value[key] = [int(number) for number in words[index + 2:index + 6]]
                index += 6
            else:
                raise Unparsed("via parameter %s" % key)
        else:
            index += 1
    bottom, _, top = value["LAYERS"]
    rows, columns = value.get("ROWCOL", [1, 1])
    cut_width, cut_height = value["CUTSIZE"]
    space_x, space_y = value["CUTSPACING"]
    origin_x, origin_y = value.get("ORIGIN", [0, 0])
    offset = value.get("OFFSET", [0, 0, 0, 0])
    enclosure = value["ENCLOSURE"]
    half_x = (columns * cut_width + (columns - 1) * space_x) / 2
    half_y = (rows * cut_height + (rows - 1) * space_y) / 2
    plates = []
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        if layer == LAYER:
            centre_x = origin_x + shift_x
            centre_y = origin_y + shift_y
            plates.append((int(centre_x - half_x - enclose_x), int(centre_y - half_y - enclose_y),
                           int(centre_x + half_x + enclose_x), int(centre_y + half_y + enclose_y)))
    return value["LAYERS"], plates


def read_layout(path, tech_path):
    """Return the die, M7 tracks, pins, M7 routing shapes and M7 blockages of a DEF, in DEF units."""
    layout = {"units": None, "die": None, "tracks": None, "pins": {}, "shapes": [], "blockages": 0}
    sections = {}
    for section, lines in def_sections(path):
        sections[section] = lines
    for words in statements(sections.get("HEADER", [])):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout["units"] = int(words[3])
        elif words and words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            layout["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words and words[0] == "TRACKS" and words[1] == "X" and LAYER in words[words.index("LAYER") + 1:]:
            layout["tracks"] = (int(words[2]), int(words[4]), int(words[6]))
    if layout["units"] is None or layout["die"] is None or layout["tracks"] is None:
        raise Unparsed("%s has no units, die or %s tracks" % (path, LAYER))
    units = layout["units"]
    width, spacing, routing, via_plates, via_layers = read_tech(tech_path, units)
    layout["width"] = width
    layout["spacing"] = spacing

    # Vias of the design
    for words in statements(sections.get("VIAS", [])):
        if not words or words[0] != "-":
            continue
        name = words[1]
        if "VIARULE" in words:
            via_layers[name], via_plates[name] = generated_via(words)
            continue
        if "POLYGON" in words:
            raise Unparsed("via %s has a polygon" % name)
        via_plates[name] = []
        layers = set()
        for index, word in enumerate(words):
            if word == "RECT":
                layer = words[index + 1]
                layers.add(layer)
                if layer == LAYER:
                    numbers = [int(value) for value in words[index + 2:index + 10] if value not in "()"]
                    via_plates[name].append(tuple(numbers[:4]))
        via_layers[name] = sorted(layers)

    # Wider rules
    rules = {}
    for words in statements(sections.get("NONDEFAULTRULES", [])):
        if not words or words[0] != "-":
            continue
        rules[words[1]] = width
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 1] == LAYER and words[index + 2] == "WIDTH":
                rules[words[1]] = int(words[index + 3])

    # Pins
    for words in statements(sections.get("PINS", [])):
        if not words or words[0] != "-":
            continue
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        layout["pins"][words[1]] = pin
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 10] if value not in "()"]
                pending.append((words[index + 1], numbers[:4]))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
                if orient != "N":
                    raise Unparsed("pin %s placed %s" % (words[1], orient))
                for layer, (x0, y0, x1, y1) in pending:
                    pin["shapes"].append((layer, (x + x0, y + y0, x + x1, y + y1)))
                pending = []
            elif word in ("POLYGON", "VIA"):
                raise Unparsed("pin %s has a %s" % (words[1], word.lower()))
            index += 1
        if pending:
            raise Unparsed("pin %s has shapes without a place" % words[1])

    # Routing obstructions
    for words in statements(sections.get("BLOCKAGES", [])):
        if words[:3] == ["-", "LAYER", LAYER]:
            layout["blockages"] += words.count("RECT")

    # Routed shapes
    interesting = {name for name, plates in via_plates.items() if plates}
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for words in statements(sections.get(section, [])):
            if LAYER not in words and not interesting.intersection(words):
                continue
            layout["shapes"].extend(route_shapes(words, special, width, rules, routing, via_plates, via_layers))
    return layout


def route_shapes(words, special, width, rules, routing_layers, via_plates, via_layers):
    """Return the M7 shapes of one net statement of a DEF."""
    shapes = []
    rule_width = None
    for index, word in enumerate(words[:-1]):
        if word == "NONDEFAULTRULE":
            rule_width = rules[words[index + 1]]
    default_width = rule_width if rule_width is not None else width
    index = 0
    routing = False
    layer = None
    wire_width = default_width
    point = None
    while index < len(words):
        word = words[index]

        # Start a path, skip its shape and mask, or leave the routing
        if word == "+":
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                index += 3 if key == "SHIELD" else 2
                routing = True
                layer, point = words[index], None
                index += 1
                if special:
                    wire_width = int(words[index])
                    index += 1
                else:
                    wire_width = default_width
            elif routing and special and key in ("SHAPE", "MASK"):
                index += 3
            elif key == "STYLE":
                raise Unparsed("routing with STYLE")
            else:
                routing = False
                index += 2
            continue
        if not routing:
            index += 1
            continue

        # Follow the path
        if word == "NEW":
            layer, point = words[index + 1], None
            index += 2
            if special:
                wire_width = int(words[index])
                index += 1
            else:
                wire_width = default_width
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            if point is not None and layer == LAYER:
                shapes.append(segment(point, (x, y, extension), wire_width, special))
            point = (x, y, extension)
            index = close + 1
        elif word == "RECT":
            numbers = [int(value) for value in words[index + 1:index + 7] if value not in "()"]
            if layer == LAYER:
                shapes.append((point[0] + numbers[0], point[1] + numbers[1],
                               point[0] + numbers[2], point[1] + numbers[3]))
            index += 7
        elif word == "VIRTUAL":
            point = None
            index = words.index(")", index) + 1
        elif word == "MASK":
            index += 2
        elif word == "TAPER":
            wire_width = width
            index += 1
        elif word in ("TAPERRULE", "DO"):
            raise Unparsed("routing with %s" % word)
        elif word in via_layers:
            for x0, y0, x1, y1 in via_plates.get(word, []):
                shapes.append((point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
            metals = [name for name in via_layers[word] if name in routing_layers and name != layer]
            if len(metals) != 1:
                raise Unparsed("via %s on layer %s" % (word, layer))
            layer = metals[0]
            if not special:
                wire_width = default_width
            index += 1
            if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if words[index] != "N":
                    raise Unparsed("via %s turned %s" % (word, words[index]))
                index += 1
            point = (point[0], point[1], None)
        else:
            raise Unparsed("routing word %s" % word)
    return shapes


def segment(start, end, wire_width, special):
    """Return the rectangle of a wire between two points with their extensions."""
    half = wire_width // 2
    default = 0 if special else half
    (x0, y0, ext0), (x1, y1, ext1) = start, end
    ext0 = default if ext0 is None else ext0
    ext1 = default if ext1 is None else ext1
    if x0 == x1:
        low, high = (y0, ext0), (y1, ext1)
        if y0 > y1:
            low, high = high, low
        return (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])
    if y0 == y1:
        low, high = (x0, ext0), (x1, ext1)
        if x0 > x1:
            low, high = high, low
        return (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)
    raise Unparsed("diagonal wire from (%d %d) to (%d %d)" % (x0, y0, x1, y1))


def covered(shape, rects):
    """Tell whether the union of rects covers shape."""
    x0, y0, x1, y1 = shape
    parts = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects]
    parts = [part for part in parts if part[0] < part[2] and part[1] < part[3]]
    cuts = sorted({x0, x1} | {part[0] for part in parts} | {part[2] for part in parts})
    for left, right in zip(cuts, cuts[1:]):
        spans = sorted((part[1], part[3]) for part in parts if part[0] <= left and part[2] >= right)
        reach = y0
        for low, high in spans:
            if low > reach:
                return False
            reach = max(reach, high)
        if reach < y1:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    options = parser.parse_args()

    failures = 0

    def result(name, passed, text):
        nonlocal failures
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, text), flush=True)
        if not passed:
            failures += 1

    try:
        print("Reading the abstract %s" % options.lef, flush=True)
        abstract = read_abstract(options.lef)
        print("Reading the layout %s" % options.def_file, flush=True)
        layout = read_layout(options.def_file, options.tech_lef)
    except (OSError, Unparsed, ValueError, IndexError, KeyError) as error:
        result("inputs", False, "cannot read: %s" % error)
        print("check_abstract: 1 item failed")
        return 1
    units = layout["units"]
    obstructions = [tuple(to_dbu(value, units) for value in rect) for rect in abstract["obs"]]
    pin_rects = [tuple(to_dbu(value, units) for value in rect)
                 for pin in abstract["pins"].values() for layer, rect in pin["shapes"] if layer == LAYER]
    print("Abstract %s: %d pins, %d %s obstructions" %
          (abstract["name"], len(abstract["pins"]), len(obstructions), LAYER))
    print("Layout: %d pins, %d %s routing shapes, %d %s routing obstructions" %
          (len(layout["pins"]), len(layout["shapes"]), LAYER, layout["blockages"], LAYER))

    # Compare the size with the die
    die = layout["die"]
    size = tuple(to_dbu(value, units) for value in abstract["size"])
    origin = tuple(to_dbu(value, units) for value in abstract["origin"])
    result("size", size == (die[2] - die[0], die[3] - die[1]) and die[:2] == (0, 0) and origin == (0, 0),
           "abstract %s by %s um, die %.3f by %.3f um from (%d %d)" %
           (abstract["size"][0], abstract["size"][1], (die[2] - die[0]) / units, (die[3] - die[1]) / units,
            die[0], die[1]))

    # Compare the pins
    mismatches = []
    for name in sorted(set(abstract["pins"]) | set(layout["pins"])):
        mine = abstract["pins"].get(name)
        theirs = layout["pins"].get(name)
        if mine is None or theirs is None:
            mismatches.append("%s only in the %s" % (name, "layout" if mine is None else "abstract"))
            continue
        shapes = sorted((layer, tuple(to_dbu(value, units) for value in rect)) for layer, rect in mine["shapes"])
        if (mine["direction"], mine["use"]) != (theirs["direction"], theirs["use"]):
            mismatches.append("%s is %s %s, %s %s in the layout" %
                              (name, mine["direction"], mine["use"], theirs["direction"], theirs["use"]))
        elif shapes != sorted(theirs["shapes"]):
            mismatches.append("%s has other shapes" % name)
    result("pins", not mismatches and layout["pins"],
           "%d pins in the layout, %d in the abstract, %d differ%s" %
           (len(layout["pins"]), len(abstract["pins"]), len(mismatches),
            " (%s)" % "; ".join(mismatches[:4]) if mismatches else ""))

    # Find obstructions and pins on the reserved tracks
    origin_x, count, step = layout["tracks"]
    half = layout["width"] // 2
    spacing = layout["spacing"]
    reserved = [origin_x + track * step for track in range(0, count, RESERVED_EVERY)]
    blocked = []
    crowded = []
    for centre in reserved:
        near = [rect for rect in obstructions + pin_rects if rect[0] < centre + half + spacing and
                rect[2] > centre - half - spacing and rect[1] < die[3] and rect[3] > die[1]]
        if any(rect[0] < centre + half and rect[2] > centre - half for rect in near):
            blocked.append(centre)
        elif near:
            crowded.append(centre)
    result("reserved tracks", reserved and not blocked,
           "%d of %d reserved %s tracks free of obstructions and pins%s" %
           (len(reserved) - len(blocked), len(reserved), LAYER,
            " (first blocked at x %.3f um)" % (blocked[0] / units) if blocked else ""))
    result("reserved spacing", reserved and not crowded,
           "%d reserved tracks with an obstruction or pin closer than %.3f um%s" %
           (len(crowded), spacing / units, " (first at x %.3f um)" % (crowded[0] / units) if crowded else ""))

    # Check that every routed M7 shape is obstructed or a pin
    columns = defaultdict(list)
    for rect in obstructions + pin_rects:
        for column in range(rect[0] // step, rect[2] // step + 1):
            columns[column].append(rect)
    open_shapes = []
    for shape in layout["shapes"]:
        candidates = {rect for column in range(shape[0] // step, shape[2] // step + 1)
                      for rect in columns.get(column, [])}
        if not covered(shape, candidates):
            open_shapes.append(shape)
    result("own %s routing" % LAYER, layout["shapes"] and not open_shapes,
           "%d of %d %s shapes of the block's own routing obstructed or a pin%s" %
           (len(layout["shapes"]) - len(open_shapes), len(layout["shapes"]), LAYER,
            " (first open at %s um)" % " ".join("%.3f" % (value / units) for value in open_shapes[0])
            if open_shapes else ""))

    if layout["blockages"] != len(reserved):
        print("Note: the layout holds %d %s routing obstructions for %d reserved tracks" %
              (layout["blockages"], LAYER, len(reserved)))
    if failures:
        print("check_abstract: %d item%s failed" % (failures, "" if failures == 1 else "s"))
    else:
        print("check_abstract: every item passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
