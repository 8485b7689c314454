#!/usr/bin/env python3
# Core utilisation check

import argparse
import os
import sys

try:
    import odb  # noqa: F401
except ImportError:
    print("check_utilisation: FAIL: the odb module is missing; run under 'openroad -python'")
    sys.exit(2)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_block, run_apart, um

# The flow's own bound for a routed block with six macros, not a limit of the specification.
UTILISATION_LIMIT = 0.65


def main():
    parser = argparse.ArgumentParser(description="Report cells, area and core utilisation, and hold it to the flow's bound.")
    parser.add_argument("database")
    args = parser.parse_args()

    try:
        print(f"reading {args.database}")
        _, block = read_block(args.database)
        core = block.getCoreArea()
        core_area = um(block, core.dx()) * um(block, core.dy())
        if core_area <= 0:
            raise RuntimeError("the block has no core area")
        cells = 0
        cell_area = 0.0
        tap_area = 0.0
        macro_area = 0.0
        for inst in block.getInsts():
            if not inst.isPlaced():
                raise RuntimeError(f"{inst.getName()} is not placed")
            master = inst.getMaster()
            area = um(block, master.getWidth()) * um(block, master.getHeight())
            if master.isBlock():
                macro_area += area
            elif master.getName().startswith("TAPCELL"):
                tap_area += area
            elif not master.getName().startswith(("FILLER", "DECAP")):
                cells += 1
                cell_area += area
        if not cells:
            raise RuntimeError("the block has no standard cells")
    except Exception as error:
        print(f"check_utilisation: FAIL: {error}")
        return 2

    utilisation = (cell_area + tap_area + macro_area) / core_area
    print(f"cells {cells}, cell area {cell_area:.1f} um2, taps {tap_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"core {core_area:.1f} um2")
    verdict = "ok  " if utilisation <= UTILISATION_LIMIT else "FAIL"
    print(f"  {verdict}  utilisation {100 * utilisation:.1f}% (bound {100 * UTILISATION_LIMIT:.0f}%)")
    return 0 if utilisation <= UTILISATION_LIMIT else 1


if __name__ == "__main__":
    sys.exit(run_apart("check_utilisation", main))
