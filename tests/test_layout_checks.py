"""Own layout checks on good and broken copies of the layout"""

import os
import re
import subprocess
import sys
import tempfile
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "txl"

DATABASE = Path(os.environ.get("LAYOUT_CHECK_DB", BUILD / "final" / "6_final.odb")).absolute()
# An empty LAYOUT_CHECK_GDS makes the test build a small GDS of its own, for a flow without a final GDS yet.
GDS_SETTING = os.environ.get("LAYOUT_CHECK_GDS", str(BUILD / "final" / "6_final.gds"))
WORK = os.environ.get("LAYOUT_CHECK_WORK")
OPENROAD = os.environ.get("OPENROAD", "openroad")
PYTHON_EXE = os.environ.get("PYTHON_EXE", sys.executable)
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", ROOT / "build" / "platform" / "asap7_m7")).absolute()
THREADS = os.environ.get("NUM_CORES", "4")
KIT_LYT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "KLayout" / "asap7.lyt"

CLOCK_CHAIN_BUFFER = "BUFx4_ASAP7_75t_L"
CLOCK_CHAIN_LENGTH = 4
CLOCK_SRAM = "u_wb_beat1.u_macro"
CORE_SHRINK = 0.8
METAL = re.compile(r"^(M[1-7]|V[0-6])(\.|$)")


def kit_layers():
    text = KIT_LYT.read_text()
    entries = re.findall(r"'([A-Za-z0-9.]+) : (\d+)/(\d+)'", text)
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def work_folder(name):
    if WORK:
        folder = Path(WORK) / name
        folder.mkdir(parents=True, exist_ok=True)
        return folder
    return Path(tempfile.mkdtemp(prefix=f"{name}_"))


def run(command, env=None):
    print("$ " + " ".join(map(str, command)), flush=True)
    start = time.monotonic()
    result = subprocess.run(list(map(str, command)), cwd=ROOT, capture_output=True, text=True, env=env)
    output = result.stdout + result.stderr
    lines = [line for line in output.splitlines() if not line.startswith("[WARNING STA-1140]")]
    print("\n".join(lines[-40:]))
    print(f"exit {result.returncode} after {time.monotonic() - start:.1f} s", flush=True)
    return result.returncode, output


def run_odb_check(script, database):
    return run([OPENROAD, "-no_init", "-exit", "-python", ROOT / "scripts" / script, database])


def run_clock_check(database, work, drop=()):
    env = dict(os.environ, PLATFORM_DIR=str(PLATFORM_DIR), FLOW_RESULTS=str(work), FLOW_REPORTS=str(work / "reports"),
               FLOW_SDC="constraints/txl_func.sdc", NUM_CORES=THREADS, CHECK_DB=str(database))
    for name in drop:
        del env[name]
    return run([OPENROAD, "-no_init", "-exit", "-threads", THREADS, ROOT / "scripts" / "check_clock_tree.tcl"], env=env)


def run_gds_check(gds, *arguments):
    return run([PYTHON_EXE, ROOT / "scripts" / "check_gds_layers.py", gds, *arguments])


def edit(kind, source, target):
    """Write a broken copy of a database or GDS through this file's own --edit mode"""
    if kind.startswith("gds"):
        command = [PYTHON_EXE, __file__, "--edit", kind, source, target]
    else:
        command = [OPENROAD, "-no_init", "-exit", "-python", __file__, "--edit", kind, source, target]
    status, _ = run(command)
    assert status == 0 and Path(target).is_file(), f"could not write {target}"
    return target


def good_database():
    assert DATABASE.is_file(), f"no database at {DATABASE}"
    return DATABASE


def good_gds():
    if GDS_SETTING:
        gds = Path(GDS_SETTING).absolute()
        assert gds.is_file(), f"no GDS at {gds}"
        return gds
    return edit("gds-small", KIT_LYT, work_folder("gds_small") / "small.gds")


def truncated_copy(source, target):
    size = min(Path(source).stat().st_size // 2, 1 << 20)
    with open(source, "rb") as handle:
        Path(target).write_bytes(handle.read(size))
    return target


def expect_cannot_run(script, work):
    status, output = run_odb_check(script, work / "absent.odb")
    assert status == 2 and f"FAIL: cannot read {work / 'absent.odb'}" in output

    # Expect status 2 on a truncated database, where the reader aborts
    broken = truncated_copy(good_database(), work / "truncated.odb")
    status, output = run_odb_check(script, broken)
    assert status == 2 and "is invalid" in output and "FAIL: OpenROAD stopped on SIGABRT" in output

    status, output = run([sys.executable, ROOT / "scripts" / script, good_database()])
    assert status == 2 and "the odb module is missing" in output


# SLVT share

def test_vt_check_fails_on_slvt_cells():
    status, output = run_odb_check("check_vt_share.py", good_database())
    assert status == 0 and re.search(r"ok    SLVT \d+ of \d+ cells", output)

    broken = edit("vt", good_database(), work_folder("vt") / "slvt.odb")
    status, output = run_odb_check("check_vt_share.py", broken)
    found = re.search(r"FAIL  SLVT \d+ of \d+ cells \((\d+\.\d)%, limit 25%\)", output)
    assert status == 1 and found and float(found.group(1)) > 25


def test_vt_check_cannot_run():
    expect_cannot_run("check_vt_share.py", work_folder("vt_inputs"))


# Strap track share

def test_strap_check_fails_on_dense_straps():
    status, output = run_odb_check("check_strap_share.py", good_database())
    assert status == 0 and "check_strap_share: 2 passed, 0 failed" in output

    broken = edit("straps", good_database(), work_folder("straps") / "straps.odb")
    status, output = run_odb_check("check_strap_share.py", broken)
    assert status == 1 and "check_strap_share: 0 passed, 2 failed" in output
    for layer in ("M6", "M7"):
        found = re.search(rf"FAIL  {layer} straps take \d+ of \d+ tracks \((\d+\.\d)%, limit 30%\)", output)
        assert found and float(found.group(1)) > 30


def test_strap_check_cannot_run():
    expect_cannot_run("check_strap_share.py", work_folder("straps_inputs"))

    stripped = edit("no-straps", good_database(), work_folder("straps_inputs") / "no_straps.odb")
    status, output = run_odb_check("check_strap_share.py", stripped)
    assert status == 2 and "FAIL: the block has no supply straps" in output


# Core utilisation

def test_utilisation_check_fails_on_small_core():
    status, output = run_odb_check("check_utilisation.py", good_database())
    assert status == 0 and re.search(r"ok    utilisation \d+\.\d% \(bound 65%\)", output)

    broken = edit("core", good_database(), work_folder("utilisation") / "small_core.odb")
    status, output = run_odb_check("check_utilisation.py", broken)
    found = re.search(r"FAIL  utilisation (\d+\.\d)% \(bound 65%\)", output)
    assert status == 1 and found and float(found.group(1)) > 65


def test_utilisation_check_cannot_run():
    expect_cannot_run("check_utilisation.py", work_folder("utilisation_inputs"))


# Clock tree

CLOCK_COLUMNS = ("sinks", "SRAMs", "reg mean", "earliest", "latest", "reg latest", "skew", "port spread", "pin slew")


def clock_summary(output, corner):
    header = re.search(r"^corner +sinks +SRAMs +reg mean +earliest +latest +reg latest +skew +port spread +pin slew *$",
                       output, re.M)
    assert header, "no clock summary header"
    found = re.search(rf"^{corner}((?: +[\d.]+){{{len(CLOCK_COLUMNS)}}}) *$", output, re.M)
    assert found, f"no {corner} summary"
    return dict(zip(CLOCK_COLUMNS, map(float, found.group(1).split())))


def test_clock_check_fails_on_late_tree():
    work = work_folder("clock")
    status, output = run_clock_check(good_database(), work)
    assert status == 0 and "check_clock_tree: 9 passed, 0 failed" in output
    latest = clock_summary(output, "slow")["latest"]

    # The broken copy is timed with the placement estimate, because the final stage's parasitics do not
    # cover the nets of the inserted buffers.
    broken = edit("clock", good_database(), work / "late_clock.odb")
    status, output = run_clock_check(broken, work)
    late_latest = clock_summary(output, "slow")["latest"]
    print(f"slow latest sink {latest:.1f} ps before and {late_latest:.1f} ps after the buffer chain")
    assert status == 1 and re.search(r"FAIL  slow latest sink \S+ ps, limit 350 ps", output)
    assert late_latest > 350


def test_clock_check_stops_on_sram_without_clock():
    work = work_folder("clock_sram")
    broken = edit("sram-clock", good_database(), work / "sram_clock.odb")
    status, output = run_clock_check(broken, work)
    found = re.search(r"FAIL: (\d+) SRAM clock pins carry a clk arrival, the block holds (\d+) SRAMs", output)
    assert status == 2 and found and int(found.group(1)) == int(found.group(2)) - 1


def test_clock_check_cannot_run():
    work = work_folder("clock_inputs")
    status, output = run_clock_check(work / "absent.odb", work)
    assert status == 2 and f"FAIL: cannot read {work / 'absent.odb'}" in output

    broken = truncated_copy(good_database(), work / "truncated.odb")
    status, output = run_clock_check(broken, work)
    assert status == 2 and "is invalid" in output

    status, output = run_clock_check(good_database(), work, drop=("CHECK_DB",))
    assert status == 2 and "FAIL: CHECK_DB is not set" in output


# GDS layers

def test_gds_check_fails_above_m7():
    gds = good_gds()
    work = work_folder("gds")
    status, output = run_gds_check(gds)
    assert status == 0 and "check_gds_layers: 1 passed, 0 failed" in output

    broken = edit("gds-m8", gds, work / "m8.gds")
    status, output = run_gds_check(broken)
    layer, datatype = kit_layers()["M8"]
    assert status == 1 and f"FAIL  1 shapes on {layer}/{datatype} (M8)" in output

    # Remove every metal and via shape and keep the rest
    broken = edit("gds-no-metal", gds, work / "no_metal.gds")
    status, output = run_gds_check(broken)
    assert status == 2 and "FAIL: no shape on M1 to M7" in output


def test_gds_check_cannot_run():
    work = work_folder("gds_inputs")
    status, output = run_gds_check(work / "absent.gds")
    assert status == 2 and f"FAIL: cannot read {work / 'absent.gds'}" in output

    gds = good_gds()
    broken = truncated_copy(gds, work / "truncated.gds")
    status, output = run_gds_check(broken)
    assert status == 2 and "check_gds_layers: FAIL:" in output

    status, output = run_gds_check(gds, "--kit-lyt", work / "absent.lyt")
    assert status == 2 and f"FAIL: cannot read {work / 'absent.lyt'}" in output


# Broken copies, written in OpenROAD's Python or with the KLayout module

def edit_database(kind, source, target):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(source))
    block = db.getChip().getBlock()

    if kind == "vt":
        # Swap one LVT cell in three to its SLVT master
        candidates = [inst for inst in block.getInsts()
                      if inst.getMaster().getName().endswith("_ASAP7_75t_L")
                      and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
        swapped = 0
        for inst in candidates[::3]:
            master = db.findMaster(inst.getMaster().getName()[:-1] + "SL")
            if master is not None and inst.swapMaster(master):
                swapped += 1
        print(f"swapped {swapped} of {len(candidates)} LVT cells to SLVT")

    elif kind == "straps":
        tech = db.getTech()
        for name in ("M6", "M7"):
            layer = tech.findLayer(name)
            horizontal = layer.getDirection() == "HORIZONTAL"
            straps = [(net, box) for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                      for swire in net.getSWires() for box in swire.getWires()
                      if not box.isVia() and box.getTechLayer().getName() == name]

            # Add a second set of straps halfway between the existing ones
            first_net = straps[0][0]
            positions = sorted({box.yMin() if horizontal else box.xMin() for net, box in straps if net == first_net})
            shift = min(second - first for first, second in zip(positions, positions[1:])) // 2
            dx, dy = (0, shift) if horizontal else (shift, 0)
            for net, box in straps:
                swire = odb.dbSWire_create(net, "ROUTED")
                odb.dbSBox_create(swire, layer, box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy,
                                  "STRIPE")
            offset = shift / block.getDbUnitsPerMicron()
            print(f"{name}: added {len(straps)} straps {offset:.3f} um off the existing ones")

    elif kind == "no-straps":
        # Remove every supply wire
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                for swire in list(net.getSWires()):
                    odb.dbSWire_destroy(swire)
        print("removed every supply wire")

    elif kind == "core":
        # Shrink the core from the east
        core = block.getCoreArea()
        east = core.xMin() + int(core.dx() * CORE_SHRINK)
        block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), east, core.yMax()))
        print(f"core {core.dx()} x {core.dy()} shrunk to {block.getCoreArea().dx()} x {block.getCoreArea().dy()} units")

    elif kind == "clock":
        # Insert a chain of buffers between the clk port and its loads
        port = block.findBTerm("clk")
        root = port.getNet()
        loads = list(root.getITerms())
        master = db.findMaster(CLOCK_CHAIN_BUFFER)
        box = port.getBBox()
        step = block.getDbUnitsPerMicron()
        net = root
        for index in range(CLOCK_CHAIN_LENGTH):
            buffer = odb.dbInst_create(block, master, f"clock_chain_{index}")
            buffer.setLocation(box.xMin(), box.yMin() - (index + 2) * step)
            buffer.setPlacementStatus("PLACED")
            buffer.findITerm("A").connect(net)
            net = odb.dbNet_create(block, f"clock_chain_{index}")
            net.setSigType("CLOCK")
            buffer.findITerm("Y").connect(net)
        for iterm in loads:
            iterm.disconnect()
            iterm.connect(net)
        print(f"inserted {CLOCK_CHAIN_LENGTH} {CLOCK_CHAIN_BUFFER} ahead of {len(loads)} loads of {root.getName()}")

    elif kind == "sram-clock":
        # Disconnect the clock pin of one SRAM
        inst = block.findInst(CLOCK_SRAM)
        pin = inst.findITerm("clk")
        net = pin.getNet()
        assert net is not None, f"{CLOCK_SRAM}/clk has no net"
        pin.disconnect()
        print(f"disconnected {CLOCK_SRAM}/clk from {net.getName()}")

    else:
        raise ValueError(f"no edit {kind}")

    odb.write_db(db, str(target))


def edit_gds(kind, source, target):
    import klayout.db as kdb

    numbers = kit_layers()
    layout = kdb.Layout()
    if kind == "gds-small":
        # Draw a boundary and one box on every metal and via layer
        layout.dbu = 0.001
        top = layout.create_cell("txl")
        top.shapes(layout.layer(*numbers["BOUNDARY"])).insert(kdb.Box(0, 0, 10000, 10000))
        names = sorted(name for name in numbers if METAL.match(name) and "." not in name)
        for index, name in enumerate(names):
            top.shapes(layout.layer(*numbers[name])).insert(kdb.Box(100 * index, 0, 100 * index + 50, 10000))
        print(f"drew a boundary and {' '.join(names)}")
    else:
        layout.read(str(source))
        top = layout.top_cells()[0]
        if kind == "gds-m8":
            # Add one M8 box in the corner of the top cell
            box = top.bbox()
            corner = kdb.Box(box.left, box.bottom, box.left + 1000, box.bottom + 1000)
            top.shapes(layout.layer(*numbers["M8"])).insert(corner)
            print(f"added one M8 shape to {top.name}")
        elif kind == "gds-no-metal":
            metal = {layer for name, (layer, _) in numbers.items() if METAL.match(name)}
            cleared = []
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if info.layer in metal:
                    layout.clear_layer(index)
                    cleared.append(f"{info.layer}/{info.datatype}")
            print(f"cleared {' '.join(cleared)} in {top.name}")
        else:
            raise ValueError(f"no edit {kind}")
    layout.write(str(target))


# Run without pytest
if __name__ == "__main__":
    if sys.argv[1:2] == ["--edit"]:
        kind, source, target = sys.argv[2:5]
        if kind.startswith("gds"):
            edit_gds(kind, source, target)
        else:
            edit_database(kind, source, target)
        sys.exit(0)

    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    for test in tests:
        print(f"running {test.__name__}", flush=True)
        try:
            test()
        except Exception:
            traceback.print_exc()
            print(f"FAILED {test.__name__}", flush=True)
        else:
            passed += 1
            print(f"PASSED {test.__name__}", flush=True)
    print(f"{passed} passed, {len(tests) - passed} failed")
    sys.exit(0 if passed == len(tests) else 1)
