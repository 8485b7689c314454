#!/usr/bin/env python3
# Block abstract pin plan check

import argparse
import fnmatch
import re
import sys

TOP_LAYER = 7
METAL_OR_CUT = re.compile(r"^([MV])(\d+)$", re.IGNORECASE)

# Pin plan of the floorplan: group, port patterns, edge and layer
PLAN = [
    ("clock", ("clk", "rst_n"), "north", "M5"),
    ("agent", ("agt_*",), "west", "M4"),
    ("egress", ("phy_*", "rxs_*"), "east", "M4"),
    ("apb", ("pclk", "presetn", "apb_*"), "south", "M5"),
    ("scan", ("scan_*",), "south", "M5"),
]
PINS_PER_EDGE = {"north": 2, "west": 460, "east": 234, "south": 101}
SUPPLY_LAYER = "M7"

# clk and rst_n sit this far from the west core edge, which lies eight rows inside the die.
CORE_MARGIN = 2.16
CORNER_OFFSETS = {"clk": 1.5, "rst_n": 3.0}
TRACK = 0.048
EDGE_TOLERANCE = 0.001


class Unreadable(Exception):
    pass


def numbers(words, line_number, count=None):
    try:
        values = [float(word) for word in words]
    except ValueError:
        raise Unreadable(f"line {line_number}: expected numbers, found '{' '.join(words)}'")
    if count is not None and len(values) != count:
        raise Unreadable(f"line {line_number}: expected {count} numbers, found {len(values)}")
    return values


def parse_lef(text, macro_name):
    """Return the macro's size, its pins {name: {use, shapes: [(layer, box)]}} and its obstruction layers."""
    macro = None
    size = None
    pins = {}
    obstruction_layers = set()
    every_layer = set()
    stack = []
    pin = None
    layer = None
    ended = False
    in_target = False

    for line_number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0].upper()
        context = stack[-1] if stack else None

        if keyword == "END":
            if not stack:
                if words[1:] == ["LIBRARY"]:
                    ended = True
                    continue
                raise Unreadable(f"line {line_number}: END outside any block")
            opened = stack.pop()
            if opened in ("PORT", "OBS"):
                layer = None
            elif opened == "PIN":
                pin = None
            elif opened == "MACRO":
                in_target = False
            continue

        if context is None:
            if keyword == "MACRO":
                if len(words) != 2:
                    raise Unreadable(f"line {line_number}: MACRO without one name")
                stack.append("MACRO")
                if words[1] == macro_name:
                    if macro is not None:
                        raise Unreadable(f"line {line_number}: a second MACRO {macro_name}")
                    macro = words[1]
                    in_target = True
            elif keyword == "UNITS" or keyword == "PROPERTYDEFINITIONS":
                stack.append(keyword)
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "NAMESCASESENSITIVE"):
                pass
            else:
                raise Unreadable(f"line {line_number}: unexpected '{line}'")
        elif context in ("UNITS", "PROPERTYDEFINITIONS"):
            pass
        elif context == "MACRO":
            if keyword == "SIZE":
                if len(words) != 4 or words[2].upper() != "BY":
                    raise Unreadable(f"line {line_number}: SIZE is not 'SIZE W BY H'")
                if in_target:
                    size = numbers([words[1], words[3]], line_number)
            elif keyword == "PIN":
                stack.append("PIN")
                if in_target:
                    pin = pins.setdefault(words[1], {"use": "SIGNAL", "shapes": []})
            elif keyword == "OBS":
                stack.append("OBS")
            elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
                pass
            else:
                raise Unreadable(f"line {line_number}: unexpected '{line}' in a MACRO")
        elif context == "PIN":
            if keyword == "PORT":
                stack.append("PORT")
            elif keyword == "USE":
                if pin is not None:
                    pin["use"] = words[1].upper()
            elif keyword in ("DIRECTION", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "PROPERTY") \
                    or keyword.startswith("ANTENNA"):
                pass
            else:
                raise Unreadable(f"line {line_number}: unexpected '{line}' in a PIN")
        elif context in ("PORT", "OBS"):
            if keyword == "LAYER":
                layer = words[1]
                every_layer.add(layer)
                if context == "OBS" and in_target:
                    obstruction_layers.add(layer)
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise Unreadable(f"line {line_number}: {keyword} before any LAYER")
                values = numbers([word for word in words[1:] if word.upper() != "MASK"], line_number)
                if keyword == "RECT" and len(values) != 4 or len(values) < 4 or len(values) % 2:
                    raise Unreadable(f"line {line_number}: {keyword} with {len(values)} coordinates")
                xs, ys = values[0::2], values[1::2]
                if context == "PORT" and pin is not None:
                    pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword in ("CLASS", "WIDTH", "SPACING", "DESIGNRULEWIDTH"):
                pass
            else:
                raise Unreadable(f"line {line_number}: unexpected '{line}' in {context}")

    if stack or not ended:
        raise Unreadable("the file ends before END LIBRARY, so it is truncated")
    if macro is None:
        raise Unreadable(f"no MACRO {macro_name}")
    if size is None:
        raise Unreadable(f"MACRO {macro_name} has no SIZE")
    return size, pins, obstruction_layers, every_layer


def edges_of(box, width, height):
    x_min, y_min, x_max, y_max = box
    found = set()
    if abs(x_min) < EDGE_TOLERANCE:
        found.add("west")
    if abs(x_max - width) < EDGE_TOLERANCE:
        found.add("east")
    if abs(y_min) < EDGE_TOLERANCE:
        found.add("south")
    if abs(y_max - height) < EDGE_TOLERANCE:
        found.add("north")
    return found


def planned(name):
    for group, patterns, edge, layer in PLAN:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group, edge, layer
    return None


def above_top(name):
    """A metal above M7, a cut above V6 (V7 joins M7 to M8) or the pad layer"""
    if name.lower() == "pad":
        return True
    match = METAL_OR_CUT.match(name)
    if not match:
        return False
    level = int(match.group(2))
    return level > TOP_LAYER if match.group(1).upper() == "M" else level >= TOP_LAYER


def check(size, pins, obstruction_layers, every_layer):
    width, height = size
    failures = []
    print(f"outline {width:.3f} x {height:.3f} um, {len(pins)} pins")

    # Find layers above M7
    above = sorted(name for name in every_layer if above_top(name))
    if above:
        failures.append(f"layers above M{TOP_LAYER}: {' '.join(above)}")
    print(f"layers: {' '.join(sorted(every_layer))}")

    # Look for obstructions on M1 to M7
    missing = [f"M{level}" for level in range(1, TOP_LAYER + 1) if f"M{level}" not in obstruction_layers]
    if missing:
        failures.append(f"no obstruction on {' '.join(missing)}")

    # Hold the supply pins to M7
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            failures.append(f"no {use.lower()} pin")
    for name, pin in sorted(supplies.items()):
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            failures.append(f"supply pin {name} on {' '.join(sorted(layers)) or 'no layer'}, not {SUPPLY_LAYER} alone")
        else:
            print(f"supply pin {name}: {len(pin['shapes'])} straps on {SUPPLY_LAYER}")

    # Hold each signal pin to its edge and layer
    counts = {edge: 0 for edge in PINS_PER_EDGE}
    south_groups = {}
    for name, pin in sorted(pins.items()):
        if name in supplies:
            continue
        plan = planned(name)
        if plan is None:
            failures.append(f"{name} has no place in the pin plan")
            continue
        group, edge, layer = plan
        if not pin["shapes"]:
            failures.append(f"{name} has no shape")
            continue
        wrong_layers = sorted({shape_layer for shape_layer, _ in pin["shapes"]} - {layer})
        if wrong_layers:
            failures.append(f"{name} on {' '.join(wrong_layers)}, planned on {layer}")
        sides = set()
        for _, box in pin["shapes"]:
            sides |= edges_of(box, width, height)
        if edge not in sides:
            failures.append(f"{name} on the {' and '.join(sorted(sides)) or 'inside'} edge, planned on the {edge}")
            continue
        counts[edge] += 1
        x_min = min(box[0] for _, box in pin["shapes"])
        x_max = max(box[2] for _, box in pin["shapes"])
        if edge == "south":
            south_groups.setdefault(group, []).append((x_min, x_max, name))
        if name in CORNER_OFFSETS:
            centre = (x_min + x_max) / 2
            target = CORE_MARGIN + CORNER_OFFSETS[name]
            if abs(centre - target) > TRACK:
                failures.append(f"{name} at x {centre:.3f} um, planned at {target:.3f} um")
            else:
                print(f"{name} at x {centre:.3f} um on the north edge, planned at {target:.3f} um")
    for edge, expected in PINS_PER_EDGE.items():
        print(f"{edge} edge: {counts[edge]} pins, {expected} planned")
        if counts[edge] != expected:
            failures.append(f"{counts[edge]} pins on the {edge} edge, {expected} planned")

    # Order the south edge
    apb = south_groups.get("apb", [])
    scan = south_groups.get("scan", [])
    if apb and scan:
        apb_east = max(apb, key=lambda pin: pin[1])
        scan_west = min(scan)
        print(f"south edge: APB pins {min(apb)[0]:.3f} to {apb_east[1]:.3f} um, scan pins from {scan_west[0]:.3f} um")
        if apb_east[1] >= scan_west[0]:
            failures.append(f"APB pin {apb_east[2]} east of scan pin {scan_west[2]}")
        western = min(apb + scan)
        if western[0] < width / 2:
            failures.append(f"south pin {western[2]} at x {western[0]:.3f} um, west of the middle")
    else:
        failures.append("the south edge lacks the APB or the scan pins")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold the block abstract to the floorplan's pin plan and to M1..M7.")
    parser.add_argument("lef")
    parser.add_argument("--macro", default="txl")
    args = parser.parse_args()

    print(f"reading {args.lef}")
    try:
        with open(args.lef) as handle:
            text = handle.read()
        size, pins, obstruction_layers, every_layer = parse_lef(text, args.macro)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"check_lef_pins: FAIL: cannot read {args.lef}: {error}")
        return 2

    failures = check(size, pins, obstruction_layers, every_layer)
    for failure in failures:
        print(f"  fail: {failure}")
    if failures:
        print(f"check_lef_pins: FAIL: {len(failures)} problems")
        return 1
    print("check_lef_pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
