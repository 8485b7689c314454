#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import resource
import signal
import sys
import traceback

try:
    import odb
except ImportError:
    print("check_floorplan: FAIL: the odb module is missing; run under 'openroad -python'")
    sys.exit(2)

DIE_UM = (226.368, 141.48)
CORE_UM = (222.048, 137.7)
CORE_ORIGIN_UM = (2.16, 2.16)
UTILIZATION = 0.518
UTILIZATION_TOLERANCE = 0.01
HALO_UM = 2.0
MACRO_PITCH_Y = 2.16
PIN_LAYER = "M4"
CHAIN_COUNT = 8
CHAIN_BALANCE = 0.10
TOP_LAYER = "M7"
STRAP_LAYERS = ("M6", "M7")
STRAP_TRACK_LIMIT = 0.30
CLOCK_CORNER_FRACTION = 0.10
SYNC_FIRST_STAGE = re.compile(r"sync[./]stage1")

MACROS = {
    "u_wb_beat0": ("fakeram7_64x256", "R0"),
    "u_wb_beat1": ("fakeram7_64x256", "MY"),
    "u_rsp_beat0": ("fakeram7_64x256", "R0"),
    "u_rsp_beat1": ("fakeram7_64x256", "MY"),
    "u_retry_lo": ("fakeram_256x128", "R0"),
    "u_retry_hi": ("fakeram_256x128", "MY"),
}

PIN_EDGES = [
    (re.compile(r"^(clk|rst_n)$"), "north"),
    (re.compile(r"^agt_"), "west"),
    (re.compile(r"^(phy_|rxs_)"), "east"),
    (re.compile(r"^(pclk|presetn|apb_|scan_)"), "south"),
]


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
            print(f"  ok    {message}")
        else:
            self.failures += 1
            print(f"  FAIL  {message}")
        return condition


# Run a check in a child process and return its status. OpenROAD's reader aborts the whole process on a
# truncated or corrupt database instead of raising, so a child killed by a signal ends the check with status 2.
def run_apart(name, main):
    sys.stdout.flush()
    sys.stderr.flush()
    child = os.fork()
    if child == 0:
        resource.setrlimit(resource.RLIMIT_CORE, (0, 0))
        status = 2
        try:
            status = main()
        except SystemExit as stop:
            status = stop.code if isinstance(stop.code, int) else 2
        except BaseException:
            traceback.print_exc()
        finally:
            sys.stdout.flush()
            sys.stderr.flush()
            os._exit(status)
    _, wait_status = os.waitpid(child, 0)
    if os.WIFSIGNALED(wait_status):
        stop = signal.Signals(os.WTERMSIG(wait_status)).name
        print(f"{name}: FAIL: OpenROAD stopped on {stop}, as its reader does on a truncated or unreadable database")
        return 2
    return os.WEXITSTATUS(wait_status)


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db, chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def find_macros(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for path in MACROS:
            if re.search(rf"(^|[./]){path}[./]u_macro$", inst.getName().replace("\\", "")):
                found.setdefault(path, []).append(inst)
    return found


def check_utilization(check, floorplan_block):
    print("floorplan outline and utilization")
    die = floorplan_block.getDieArea()
    core = floorplan_block.getCoreArea()
    die_size = (um(floorplan_block, die.dx()), um(floorplan_block, die.dy()))
    core_size = (um(floorplan_block, core.dx()), um(floorplan_block, core.dy()))
    origin = (um(floorplan_block, core.xMin() - die.xMin()), um(floorplan_block, core.yMin() - die.yMin()))
    check.expect(all(abs(a - b) < 1e-6 for a, b in zip(die_size, DIE_UM)),
                 f"die {die_size[0]:.3f} x {die_size[1]:.3f} um is {DIE_UM[0]} x {DIE_UM[1]} um (aspect {die_size[0] / die_size[1]:.3f})")
    check.expect(all(abs(a - b) < 1e-6 for a, b in zip(core_size, CORE_UM)),
                 f"core {core_size[0]:.3f} x {core_size[1]:.3f} um is {CORE_UM[0]} x {CORE_UM[1]} um")
    check.expect(all(abs(a - b) < 1e-6 for a, b in zip(origin, CORE_ORIGIN_UM)),
                 f"core origin {origin[0]:.3f}, {origin[1]:.3f} um from the die corner")
    area = 0.0
    for inst in floorplan_block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("TAPCELL"):
            continue
        area += um(floorplan_block, master.getWidth()) * um(floorplan_block, master.getHeight())
    measured = area / (core_size[0] * core_size[1])
    check.expect(abs(measured - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization at floorplan {100 * measured:.1f}% within 1 point of {100 * UTILIZATION:.1f}%")
    return core_size


def pins_off_track(block, inst):
    layer = block.getDataBase().getTech().findLayer(PIN_LAYER)
    grid = block.findTrackGrid(layer)
    tracks = set(grid.getGridY()) if grid else set()
    off_track = []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        layers = {geometry.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                  for geometry in mpin.getGeometry()}
        if layers != {PIN_LAYER}:
            off_track.append(f"{iterm.getMTerm().getName()} on {sorted(layers)}")
            continue
        box = iterm.getBBox()
        if (box.yMin() + box.yMax()) // 2 not in tracks:
            off_track.append(iterm.getMTerm().getName())
    return off_track


def check_macros(check, block):
    print("macros")
    core = block.getCoreArea()
    found = find_macros(block)
    boxes = {}
    for path, (master, orientation) in MACROS.items():
        insts = found.get(path, [])
        if not check.expect(len(insts) == 1, f"{path} found once"):
            continue
        inst = insts[0]
        boxes[path] = inst.getBBox()
        check.expect(inst.getMaster().getName() == master, f"{path} is a {master}")
        check.expect(inst.getOrient() == orientation, f"{path} orientation {inst.getOrient()} is {orientation}")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{path} is fixed")
    if len(boxes) != len(MACROS):
        return
    for path in ("u_wb_beat0", "u_wb_beat1"):
        gap = um(block, core.yMax() - boxes[path].yMax())
        check.expect(0 <= gap < MACRO_PITCH_Y, f"{path} at the north edge ({gap:.3f} um)")
    for path in ("u_rsp_beat0", "u_rsp_beat1"):
        gap = um(block, boxes[path].yMin() - core.yMin())
        check.expect(0 <= gap < MACRO_PITCH_Y, f"{path} at the south edge ({gap:.3f} um)")
    for path, inst in ((path, found[path][0]) for path in MACROS):
        off_track = pins_off_track(block, inst)
        check.expect(not off_track, f"{path} signal pins on {PIN_LAYER} tracks"
                     + (f" ({len(off_track)} off, first {off_track[0]})" if off_track else ""))
    for pair in (("u_wb_beat0", "u_wb_beat1"), ("u_rsp_beat0", "u_rsp_beat1"), ("u_retry_lo", "u_retry_hi")):
        west, east = boxes[pair[0]], boxes[pair[1]]
        gap = east.xMin() - west.xMax()
        check.expect(0 <= gap < 54 * block.getDbUnitsPerMicron() // 1000 and west.yMin() == east.yMin(),
                     f"{pair[0]} and {pair[1]} stand back to back ({um(block, gap):.3f} um apart)")
    check.expect(boxes["u_retry_lo"].xMin() > boxes["u_wb_beat1"].xMax(), "retry pair lies east of the line pairs")
    names = list(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
            if overlap:
                check.expect(False, f"{first} overlaps {second}")


def check_keepouts(check, block):
    print("keep-outs")
    core = block.getCoreArea()
    halo = int(HALO_UM * block.getDbUnitsPerMicron())
    rows = [row.getBBox() for row in block.getRows()]
    check.expect(len(rows) > 0, f"{len(rows)} rows")
    found = find_macros(block)
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for path in MACROS:
        if len(found.get(path, [])) != 1:
            continue
        inst = found[path][0]
        box = inst.getBBox()
        near = 0
        for row in rows:
            if (row.xMin() < box.xMax() + halo and box.xMin() - halo < row.xMax()
                    and row.yMin() < box.yMax() + halo and box.yMin() - halo < row.yMax()):
                near += 1
        check.expect(near == 0, f"{path} keeps a {HALO_UM} um halo free of rows")
        pin_face = box.xMin() if inst.getOrient() == "R0" else box.xMax()
        strip = any(abs(blockage.xMax() - (pin_face - halo)) < halo or abs(blockage.xMin() - (pin_face + halo)) < halo
                    for blockage in soft
                    if blockage.yMin() <= box.yMin() and blockage.yMax() >= box.yMax())
        check.expect(strip, f"{path} has a soft blockage at its pin face")
    if len(found.get("u_rsp_beat0", [])) == 1 and len(found.get("u_wb_beat0", [])) == 1:
        band_bottom = found["u_rsp_beat0"][0].getBBox().yMax()
        band_top = found["u_wb_beat0"][0].getBBox().yMin()
        mouths = [blockage for blockage in soft if blockage.yMin() >= band_bottom and blockage.yMax() <= band_top]
        check.expect(len(mouths) >= 2, f"{len(mouths)} soft blockages at the staging band mouths")


def check_pins(check, block, width):
    print("pins")
    die = block.getDieArea()
    counts = {}
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = next((side for pattern, side in PIN_EDGES if pattern.search(name)), None)
        if edge is None:
            wrong.append(f"{name} has no assigned edge")
            continue
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} is not placed")
            continue
        box = pins[0].getBBox()
        x = (box.xMin() + box.xMax()) // 2
        actual = "inside"
        if box.xMin() == die.xMin():
            actual = "west"
        elif box.xMax() == die.xMax():
            actual = "east"
        elif box.yMax() == die.yMax():
            actual = "north"
        elif box.yMin() == die.yMin():
            actual = "south"
        if actual != edge:
            wrong.append(f"{name} is on the {actual} edge, not {edge}")
        if edge == "north" and um(block, x - die.xMin()) > CLOCK_CORNER_FRACTION * width:
            wrong.append(f"{name} is {um(block, x - die.xMin()):.1f} um from the northwest corner")
        counts[edge] = counts.get(edge, 0) + 1
    south = {}
    for bterm in block.getBTerms():
        if bterm.getBPins() and re.match(r"^(apb_|scan_)", bterm.getName()):
            box = bterm.getBPins()[0].getBBox()
            south.setdefault(bterm.getName()[:4], []).append((box.xMin() + box.xMax()) // 2)
    if "apb_" in south and "scan" in south:
        check.expect(min(south["scan"]) > max(south["apb_"]), "scan pins lie east of the APB pins")
    rsp = find_macros(block).get("u_rsp_beat1", [])
    if len(rsp) == 1 and "apb_" in south:
        check.expect(min(south["apb_"]) > rsp[0].getBBox().xMax(), "APB pins lie east of the response line pair")
    for message in wrong[:20]:
        print(f"        {message}")
    check.expect(not wrong, f"every signal pin on its edge ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))})")


def check_layers(check, db, block):
    print("routing layers")
    tech = db.getTech()
    routing = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    names = [layer.getName() for layer in routing]
    check.expect(bool(names) and names[-1] == TOP_LAYER, f"technology routing layers {' '.join(names)} end at {TOP_LAYER}")
    top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top_level:
                    high.add(layer.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top_level:
                    high.add(box.getTechLayer().getName())
    check.expect(not high, f"no supply wire or pin above {TOP_LAYER}")


def check_strap_tracks(check, db, block):
    print("strap track share")
    tech = db.getTech()
    core = block.getCoreArea()
    for name in STRAP_LAYERS:
        layer = tech.findLayer(name)
        grid = block.findTrackGrid(layer)
        if grid is None:
            check.expect(False, f"{name} has a track grid")
            continue
        horizontal = layer.getDirection() == "HORIZONTAL"
        tracks = grid.getGridY() if horizontal else grid.getGridX()
        low, high = (core.yMin(), core.yMax()) if horizontal else (core.xMin(), core.xMax())
        tracks = [track for track in tracks if low <= track <= high]
        # A track is lost where a minimum-width wire on it would come closer to a strap than the
        # layer's spacing to a wide wire.
        reach = layer.getWidth() // 2 + 72
        straps = []
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia() or box.getTechLayer().getName() != name:
                        continue
                    if horizontal and box.xMax() - box.xMin() > box.yMax() - box.yMin():
                        straps.append((box.yMin() - reach, box.yMax() + reach))
                    elif not horizontal and box.yMax() - box.yMin() > box.xMax() - box.xMin():
                        straps.append((box.xMin() - reach, box.xMax() + reach))
        straps = sorted(set(straps))
        blocked = 0
        index = 0
        for track in tracks:
            while index < len(straps) and straps[index][1] <= track:
                index += 1
            if any(start < track < end for start, end in straps[index:index + 3]):
                blocked += 1
        share = blocked / len(tracks) if tracks else 1.0
        check.expect(share <= STRAP_TRACK_LIMIT,
                     f"{name} straps take {blocked} of {len(tracks)} tracks ({100 * share:.1f}%, limit {100 * STRAP_TRACK_LIMIT:.0f}%)")


def clock_source(block, iterm):
    # Walk up from a clock pin through buffers, inverters and clock gates to a port
    seen = 0
    while iterm is not None and seen < 64:
        seen += 1
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def sole_successor(block, flop):
    # The flop fed only by this flop's output, directly or through one inverter
    def single_load(net):
        loads = [term for term in net.getITerms() if not term.isOutputSignal()]
        if len(loads) != 1 or net.getBTerms():
            return None
        return loads[0]
    net = flop.findITerm("QN").getNet()
    if net is None:
        return None
    loads = [term for term in net.getITerms() if not term.isOutputSignal()]
    functional = [term for term in loads if term.getMTerm().getName() != "SI"]
    if len(functional) != 1:
        return None
    load = functional[0]
    if load.getInst().getMaster().getName().startswith("INV"):
        out = load.getInst().findITerm("Y").getNet()
        if out is None:
            return None
        load = single_load(out)
        if load is None:
            return None
    if load.getInst().getMaster().getName().startswith("SDFH") and load.getMTerm().getName() == "D":
        return load.getInst()
    return None


def is_chain_input(term):
    pin = term.getMTerm().getName()
    return pin == "SI" or (pin == "D" and term.getInst().getMaster().getName().startswith("DLL"))


def chain_loads(net):
    # Scan inputs and ports that a net reaches directly or through buffers
    inputs = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(bterm.getName() for bterm in current.getBTerms())
        for term in current.getITerms():
            if term.isOutputSignal():
                continue
            if is_chain_input(term):
                inputs.append(term)
            elif term.getInst().getMaster().getName().startswith(("BUF", "HB")):
                output = term.getInst().findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return inputs, ports


def check_chains(check, block, chain_file):
    print("scan chains")
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFFHQ", "DFFL", "DFFASR"))]
    check.expect(not plain, f"every flop is a scan flop ({len(flops)} SDFH, {len(plain)} others)")
    visited = set()
    lengths = []
    problems = []
    for chain in range(CHAIN_COUNT):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
            problems.append(f"chain {chain} has no scan_in or scan_out net")
            lengths.append(0)
            continue
        net = scan_in.getNet()
        length = 0
        last = None
        last_clock = None
        ends = []
        while True:
            loads, ends = chain_loads(net)
            if not loads:
                break
            if len(loads) > 1:
                problems.append(f"chain {chain} forks at net {net.getName()}")
                break
            inst = loads[0].getInst()
            if inst.getMaster().getName().startswith("DLL"):
                latch_clock = clock_source(block, inst.findITerm("CLK"))
                if latch_clock != last_clock:
                    problems.append(f"chain {chain}: lockup latch {inst.getName()} is not clocked like the flop before it")
                net = inst.findITerm("Q").getNet()
                last_clock = "lockup:" + str(latch_clock)
                continue
            if inst.getName() in visited:
                problems.append(f"chain {chain} meets {inst.getName()} twice")
                break
            visited.add(inst.getName())
            clock = clock_source(block, inst.findITerm("CLK"))
            if clock is None:
                problems.append(f"{inst.getName()} has no traceable clock")
            if last_clock is not None and not last_clock.startswith("lockup:") and last_clock != clock:
                problems.append(f"chain {chain} changes from {last_clock} to {clock} at {inst.getName()} without a lockup latch")
            last_clock = clock
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        if last is None or f"scan_out[{chain}]" not in ends:
            problems.append(f"chain {chain} does not end on scan_out[{chain}]")
        elif sole_successor(block, last) is not None or SYNC_FIRST_STAGE.search(last.getName()):
            problems.append(f"chain {chain} ends on {last.getName()}, the first of a register pair such as a synchronizer")
        lengths.append(length)
    for message in problems[:20]:
        print(f"        {message}")
    check.expect(not problems, f"{CHAIN_COUNT} chains traced from scan_in to scan_out")
    check.expect(len(visited) == len(flops), f"chains hold {len(visited)} of {len(flops)} scan flops")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        check.expect(spread <= CHAIN_BALANCE,
                     f"chain lengths {' '.join(map(str, lengths))} within {100 * CHAIN_BALANCE:.0f}% ({100 * spread:.1f}%)")
    else:
        check.expect(False, f"chain lengths {lengths}")
    if chain_file:
        with open(chain_file) as handle:
            listed = sum(1 for line in handle if line.strip() and not line.startswith("#") and not line.rstrip().endswith("lockup"))
        check.expect(listed == len(visited), f"{os.path.basename(chain_file)} lists {listed} flops, as traced")


def check_platform(check, config):
    print("flow settings")
    with open(config) as handle:
        text = handle.read()
    match = re.search(r"^export PLATFORM_DIR \??= (\S+)", text, flags=re.M)
    check.expect(bool(match) and match.group(1).endswith("asap7_m7"), "synthesis reads the trimmed platform")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--placed", required=True, help="database after placement and scan stitching")
    parser.add_argument("--chains", help="chain definition written by the stitching stage")
    parser.add_argument("--config", required=True, help="ORFS settings of the flow")
    args = parser.parse_args()

    check = Check()
    try:
        for path in (args.config, args.chains):
            if path and not os.path.isfile(path):
                raise RuntimeError(f"cannot read {path}")
        print(f"reading {args.floorplan}")
        _, floorplan_block = read_block(args.floorplan)
        print(f"reading {args.placed}")
        db, block = read_block(args.placed)
        check_platform(check, args.config)
        width, _ = check_utilization(check, floorplan_block)
        check_macros(check, block)
        check_keepouts(check, block)
        check_pins(check, block, width)
        check_layers(check, db, block)
        check_strap_tracks(check, db, block)
        check_chains(check, block, args.chains)
    except Exception as error:
        print(f"check_floorplan: FAIL: {error}")
        return 2
    print(f"check_floorplan: {check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(run_apart("check_floorplan", main))
