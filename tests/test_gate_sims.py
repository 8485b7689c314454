"""Scan shift and four-state simulations on broken copies of the netlist"""

import os
import re
import subprocess
import sys
import tempfile
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import gate_sim  # noqa: E402
import scan_shift_sim  # noqa: E402

NETLIST = Path(os.environ.get("NETLIST", ROOT / "build" / "txl" / "final" / "6_final.v"))
CHAINS = Path(os.environ.get("SCAN_CHAINS", ROOT / "build" / "txl" / "cts" / "scan_chains.txt"))
WORK = os.environ.get("GATE_SIM_WORK")


def work_folder(name):
    if WORK:
        folder = Path(WORK) / name
        folder.mkdir(parents=True, exist_ok=True)
        return folder
    return Path(tempfile.mkdtemp(prefix=f"{name}_"))


def run_script(script, *arguments, env=None):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            capture_output=True, text=True, env=env)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name) or name.startswith("1'b"):
        return name
    return f"\\{name} "


def reconnect(text, instance, pin, net):
    """Connect one pin of one instance to another net"""
    pattern = re.compile(r"(\s\\?" + re.escape(instance) + r"\s*\([^;]*?\." + pin + r"\()([^)]*)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), text)
    assert count == 1, f"found {count} places for {instance} pin {pin}"
    return text


def read_netlist():
    assert NETLIST.is_file(), f"no netlist at {NETLIST}"
    return NETLIST.read_text(), gate_sim.Netlist(NETLIST)


# Scan shift

def test_scan_shift_fails_on_broken_chains():
    text, netlist = read_netlist()
    chains = scan_shift_sim.read_chains(CHAINS)

    # Tie the scan input of the middle flop of chain 3 low
    flops = [name for name, _, lockup in chains[3] if not lockup]
    text = reconnect(text, flops[len(flops) // 2], "SI", "1'b0")

    # Bypass the middle flop of chain 5, which makes the chain one flop shorter
    flops = [name for name, _, lockup in chains[5] if not lockup]
    middle = len(flops) // 2
    bypass = verilog_name(netlist.net(netlist.instances[flops[middle]][1]["SI"][0]))
    text = reconnect(text, flops[middle + 1], "SI", bypass)

    work = work_folder("scan_broken")
    broken = work / "broken.v"
    broken.write_text(text)
    status, output = run_script("scan_shift_sim.py", "--netlist", broken, "--chains", CHAINS,
                                "--work", work / "sim")
    assert status == 1
    assert re.search(r"FAIL  chain 3 is broken: tied to constant 1'b0", output)
    assert re.search(r"FAIL  chain 3: \d+ flops in the chain file, .* found none", output)
    found = re.search(r"FAIL  chain 5: (\d+) flops in the chain file, .* found (\d+)", output)
    assert found and int(found.group(2)) == int(found.group(1)) - 1
    for chain in (0, 1, 2, 4, 6, 7):
        assert re.search(rf"ok    chain {chain}: ", output)


def test_scan_shift_fails_on_closed_clock_gate():
    text, netlist = read_netlist()

    # Hold the first clock gate closed in shift mode
    gate = sorted(name for name, (cell, _) in netlist.instances.items() if cell.startswith("ICG"))[0]
    text = reconnect(text, gate, "SE", "1'b0")
    text = reconnect(text, gate, "ENA", "1'b0")

    work = work_folder("scan_gate")
    broken = work / "broken.v"
    broken.write_text(text)
    status, output = run_script("scan_shift_sim.py", "--netlist", broken, "--chains", CHAINS,
                                "--work", work / "sim")
    assert status == 1
    assert re.search(rf"FAIL  \d+ of \d+ clock gates have SE on scan_en, {re.escape(gate)} has not", output)
    assert re.search(r"FAIL  chain \d: .* found none", output)


def test_scan_shift_cannot_run_without_inputs():
    work = work_folder("scan_inputs")
    status, output = run_script("scan_shift_sim.py", "--netlist", work / "absent.v", "--chains", CHAINS,
                                "--work", work)
    assert status == 2 and "cannot run: no netlist" in output

    chains = work / "chains.txt"
    chains.write_text("0 0 some_flop\n")
    status, output = run_script("scan_shift_sim.py", "--netlist", NETLIST, "--chains", chains, "--work", work)
    assert status == 2 and "is not 'chain position instance clock [lockup]'" in output


# Four-state reset

def test_four_state_fails_on_unknown_outputs():
    text, netlist = read_netlist()
    drivers = netlist.drivers()

    # Drive phy_flit_valid with X and leave apb_pready undriven
    for port, forced in (("phy_flit_valid", "1'bx"), ("apb_pready", None)):
        instance, pin, _ = drivers[netlist.net(port)]
        text = reconnect(text, instance, pin, f"unused_{port}")
        if forced:
            text = text.replace("endmodule", f"  assign {port} = {forced};\nendmodule", 1)

    work = work_folder("four_state_unknown")
    broken = work / "broken.v"
    broken.write_text(text)
    status, output = run_script("four_state_sim.py", "--netlist", broken, "--work", work / "sim")
    assert status == 1
    assert re.search(r"FAIL  phy_flit_valid is x in cycle 0", output)
    assert re.search(r"FAIL  apb_pready is z in cycle 0", output)
    for port in ("agt_snp_ready", "agt_dat_credit_rsp", "apb_pslverr"):
        assert f"ok    {port} known in every cycle" in output


def test_four_state_cannot_run():
    work = work_folder("four_state_limits")
    status, output = run_script("four_state_sim.py", "--netlist", NETLIST, "--work", work, "--timeout", "1")
    assert status == 2 and "timed out after 1 s" in output

    bare_path = dict(os.environ, PATH="/nonexistent")
    status, output = run_script("four_state_sim.py", "--netlist", NETLIST, "--work", work, env=bare_path)
    assert status == 2 and "iverilog is not on PATH" in output


# Run without pytest
if __name__ == "__main__":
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
