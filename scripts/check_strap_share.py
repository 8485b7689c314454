#!/usr/bin/env python3
# Strap track share check

import argparse
import os
import sys

try:
    import odb  # noqa: F401
except ImportError:
    print("check_strap_share: FAIL: the odb module is missing; run under 'openroad -python'")
    sys.exit(2)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Check, check_strap_tracks, read_block, run_apart


def main():
    parser = argparse.ArgumentParser(description="Hold the M6 and M7 tracks taken by supply straps to 30% each.")
    parser.add_argument("database")
    args = parser.parse_args()

    check = Check()
    try:
        print(f"reading {args.database}")
        db, block = read_block(args.database)
        supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
        if not any(net.getSWires() for net in supplies):
            raise RuntimeError("the block has no supply straps")
        check_strap_tracks(check, db, block)
    except Exception as error:
        print(f"check_strap_share: FAIL: {error}")
        return 2
    print(f"check_strap_share: {check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(run_apart("check_strap_share", main))
