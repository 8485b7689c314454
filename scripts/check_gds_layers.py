#!/usr/bin/env python3
# GDS layers above M7 check

import argparse
import os
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    print("check_gds_layers: FAIL: the klayout module is missing; run with $PYTHON_EXE")
    sys.exit(2)

ABOVE_TOP = re.compile(r"^(M8|M9|V7|V8|V9|Pad)(\.|$)")
ALLOWED = re.compile(r"^(M[1-7]|V[0-6])(\.|$)")


def kit_layers(lyt_path):
    """Return {(layer, datatype): name} from the LEF/DEF layer map of a KLayout technology file."""
    with open(lyt_path) as handle:
        text = handle.read()
    layers = {}
    for mapping in re.findall(r"layer_map\(([^)]*)\)", text):
        for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping):
            layers[(int(entry[1]), int(entry[2]))] = entry[0]
    return layers


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape in the GDS on a layer or via above M7.")
    parser.add_argument("gds")
    parser.add_argument("--kit-lyt", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/KLayout/asap7.lyt"),
                        help="technology file of the untrimmed kit, whose layer map names M8 and M9")
    args = parser.parse_args()

    try:
        for path in (args.gds, args.kit_lyt):
            if not os.path.isfile(path):
                raise RuntimeError(f"cannot read {path}")
        print(f"reading the layer map of {args.kit_lyt}")
        names = kit_layers(args.kit_lyt)
        above = {key: name for key, name in names.items() if ABOVE_TOP.match(name)}
        missing = {"M8", "M9", "V7", "V8"} - set(above.values())
        if missing:
            raise RuntimeError(f"the kit's layer map has no {' '.join(sorted(missing))}")
        print(f"layers above M7: {' '.join(f'{name} {key[0]}/{key[1]}' for key, name in sorted(above.items()))}")
        above_numbers = {key[0] for key in above}

        print(f"reading {args.gds}")
        layout = kdb.Layout()
        layout.read(args.gds)
        top_cells = layout.top_cells()
        if len(top_cells) != 1:
            raise RuntimeError(f"expected one top cell, found {len(top_cells)}")
        top = top_cells[0]
    except Exception as error:
        print(f"check_gds_layers: FAIL: {error}")
        return 2

    failures = 0
    metal_shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
        if not count:
            continue
        name = names.get((info.layer, info.datatype), "")
        if info.layer in above_numbers or ABOVE_TOP.match(name):
            print(f"  FAIL  {count} shapes on {info.layer}/{info.datatype} ({name or 'a datatype of a layer above M7'})")
            failures += 1
        elif ALLOWED.match(name):
            metal_shapes += count
    if not metal_shapes:
        print("check_gds_layers: FAIL: no shape on M1 to M7, so the GDS holds no routing")
        return 2
    if not failures:
        print(f"  ok    no shape above M7 in {top.name} ({metal_shapes} shapes on M1 to M7 and V0 to V6)")
    print(f"check_gds_layers: {1 - min(failures, 1)} passed, {min(failures, 1)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
