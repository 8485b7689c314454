#!/usr/bin/env python3
# SLVT share check

import argparse
import os
import sys

try:
    import odb
except ImportError:
    print("check_vt_share: FAIL: the odb module is missing; run under 'openroad -python'")
    sys.exit(2)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_block, run_apart

SLVT_LIMIT = 0.25
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of the standard cells to its limit.")
    parser.add_argument("database")
    args = parser.parse_args()

    try:
        print(f"reading {args.database}")
        _, block = read_block(args.database)
        cells = 0
        slvt = 0
        unknown = []
        for inst in block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            if master.isBlock() or name.startswith(PHYSICAL):
                continue
            cells += 1
            if name.endswith("_ASAP7_75t_SL"):
                slvt += 1
            elif not name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R")):
                unknown.append(name)
        if unknown:
            raise RuntimeError(f"{len(unknown)} cells of no known Vt, for example {unknown[0]}")
        if not cells:
            raise RuntimeError("the block has no standard cells")
    except Exception as error:
        print(f"check_vt_share: FAIL: {error}")
        return 2

    share = slvt / cells
    verdict = "ok  " if share <= SLVT_LIMIT else "FAIL"
    print(f"  {verdict}  SLVT {slvt} of {cells} cells ({100 * share:.1f}%, limit {100 * SLVT_LIMIT:.0f}%)")
    return 0 if share <= SLVT_LIMIT else 1


if __name__ == "__main__":
    sys.exit(run_apart("check_vt_share", main))
