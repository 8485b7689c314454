#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
from gate_sim import CannotRun  # noqa: E402

CHAIN_COUNT = 8
MIN_WINDOW = 64


def read_chains(path):
    """Return each chain's stages in order as (instance, clock, is_lockup)"""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no chain file at {path}")
    chains = {chain: [] for chain in range(CHAIN_COUNT)}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) not in (4, 5) or (len(fields) == 5 and fields[4] != "lockup"):
            raise CannotRun(f"{path} line {number} is not 'chain position instance clock [lockup]': {line}")
        try:
            chain = int(fields[0])
            int(fields[1])
        except ValueError:
            raise CannotRun(f"{path} line {number} has no chain or position number: {line}")
        if chain not in chains:
            raise CannotRun(f"{path} line {number} names chain {chain}, expected 0 to {CHAIN_COUNT - 1}")
        chains[chain].append((fields[2], fields[3], len(fields) == 5))
    for chain, stages in chains.items():
        if not stages:
            raise CannotRun(f"{path} lists no stage of chain {chain}")
    return chains


def trace_chain(netlist, chain):
    """Walk from scan_out back to scan_in and return the stages in order, the buffers, the inverters and any break"""
    drivers = netlist.drivers()
    start = netlist.net(f"scan_in[{chain}]")
    bit = netlist.net(f"scan_out[{chain}]")
    stages = []
    buffers = 0
    inversions = 0
    visited = set()
    while bit != start:
        into = stages[-1][0] if stages else f"scan_out[{chain}]"
        if bit.startswith("1'b"):
            return stages[::-1], buffers, inversions, f"tied to constant {bit} before {into}"
        if bit not in drivers:
            return stages[::-1], buffers, inversions, f"net {bit} into {into} has no driving cell"
        name, pin, _ = drivers[bit]
        if name in visited:
            return stages[::-1], buffers, inversions, f"loop through {name}"
        visited.add(name)
        cell, pins = netlist.instances[name]
        if cell.startswith("SDFH") and pin == "QN":
            stages.append((name, "flop"))
            next_pin = "SI"
        elif cell.startswith("DLL") and pin == "Q":
            stages.append((name, "lockup"))
            next_pin = "D"
        elif cell.startswith(gate_sim.BUFFERS):
            buffers += 1
            next_pin = "A"
        elif cell.startswith(gate_sim.INVERTING):
            inversions += 1
            next_pin = "A"
        else:
            return stages[::-1], buffers, inversions, f"{cell} {name} drives {bit} into {into}, not a chain stage"
        if not pins.get(next_pin):
            return stages[::-1], buffers, inversions, f"{name} has no net on {next_pin}"
        bit = netlist.net(pins[next_pin][0])
    return stages[::-1], buffers, inversions, None


def write_testbench(netlist, path, cycles, pattern_file, trace_file):
    """Drive both clocks from one edge in shift mode and record scan_in and scan_out every cycle"""
    connections = []
    for port in netlist.port_order:
        direction, _ = netlist.ports[port]
        width = netlist.width(port)
        if port in ("clk", "pclk"):
            source = "clock"
        elif port in ("scan_en", "scan_mode", "rst_n", "presetn"):
            source = "1'b1"
        elif port == "scan_in":
            source = "scan_in_bits"
        elif port == "scan_out":
            source = "scan_out_bits"
        elif direction == "input":
            source = f"{width}'d0"
        else:
            source = ""
        connections.append(f"    .{port}({source})")
    port_list = ",\n".join(connections)
    path.write_text(f"""// Scan shift testbench, written by scripts/scan_shift_sim.py
`timescale 1ns/1ps

module scan_shift_tb;
  reg clock = 1'b0;
  reg [7:0] scan_in_bits = 8'd0;
  wire [7:0] scan_out_bits;
  reg [7:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer trace;

  txl dut (
{port_list}
  );

  // Record scan_out before each rising edge, then present the next scan_in bits
  initial begin
    $readmemh("{pattern_file}", pattern);
    trace = $fopen("{trace_file}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #2;
      $fwrite(trace, "%0d %b %b\\n", cycle, pattern[cycle], scan_out_bits);
      scan_in_bits = pattern[cycle];
      #3 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(trace);
    $display("shifted %0d cycles", {cycles});
    $finish;
  end
endmodule
""")


def read_trace(path, cycles):
    """Return the scan_in and scan_out bit strings of each chain"""
    if not path.is_file():
        raise CannotRun(f"the simulation wrote no trace at {path}")
    inputs = {chain: [] for chain in range(CHAIN_COUNT)}
    outputs = {chain: [] for chain in range(CHAIN_COUNT)}
    lines = path.read_text().splitlines()
    if len(lines) != cycles:
        raise CannotRun(f"the trace has {len(lines)} lines, expected {cycles}")
    for expected, line in enumerate(lines):
        fields = line.split()
        if (len(fields) != 3 or fields[0] != str(expected) or len(fields[1]) != 8 or len(fields[2]) != 8
                or set(fields[1]) - set("01") or set(fields[2]) - set("01xz")):
            raise CannotRun(f"unparsed trace line {expected + 1}: {line}")
        for chain in range(CHAIN_COUNT):
            inputs[chain].append(fields[1][7 - chain])
            outputs[chain].append(fields[2][7 - chain])
    return ({chain: "".join(bits) for chain, bits in inputs.items()},
            {chain: "".join(bits) for chain, bits in outputs.items()})


def find_delays(scan_in, scan_out):
    """Return every (delay, inverted) under which scan_out repeats scan_in over at least MIN_WINDOW cycles"""
    inverse = scan_in.translate(str.maketrans("01", "10"))
    matches = []
    for delay in range(len(scan_in) - MIN_WINDOW + 1):
        seen = scan_out[delay:]
        if seen == scan_in[:len(scan_in) - delay]:
            matches.append((delay, False))
        if seen == inverse[:len(scan_in) - delay]:
            matches.append((delay, True))
    return matches


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the scan stitching stage")
    parser.add_argument("--work", required=True, help="folder for the testbench, the build and the logs")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    failures = []

    def check(passed, text):
        print(f"  {'ok  ' if passed else 'FAIL'}  {text}", flush=True)
        if not passed:
            failures.append(text)

    try:
        start = time.monotonic()

        # Read the netlist and the chain order
        print(f"reading {args.netlist}", flush=True)
        netlist = gate_sim.Netlist(args.netlist)
        for port in ("clk", "pclk", "scan_en", "scan_mode", "scan_in", "scan_out"):
            if port not in netlist.ports:
                raise CannotRun(f"the netlist has no port {port}")
        if netlist.width("scan_in") != CHAIN_COUNT or netlist.width("scan_out") != CHAIN_COUNT:
            raise CannotRun(f"scan_in and scan_out must be {CHAIN_COUNT} bits wide")
        print(f"  {len(netlist.instances)} instances")
        print(f"reading {args.chains}", flush=True)
        chains = read_chains(args.chains)

        # Trace each chain through the netlist
        print("tracing the chains from scan_out to scan_in", flush=True)
        inversions = {}
        traced_flops = set()
        for chain in range(CHAIN_COUNT):
            stages, buffers, inverters, broken = trace_chain(netlist, chain)
            listed = [(name, "lockup" if lockup else "flop") for name, _, lockup in chains[chain]]
            flops = sum(1 for _, kind in stages if kind == "flop")
            latches = len(stages) - flops
            traced_flops.update(name for name, kind in stages if kind == "flop")
            if broken:
                check(False, f"chain {chain} is broken: {broken}, {flops} flops traced back from scan_out")
                continue
            inversions[chain] = inverters
            check(True, f"chain {chain} traced: {flops} flops, {latches} lockup latches, {buffers} buffers, "
                        f"{inverters} inverters")
            if stages != listed:
                first = next((index for index, (a, b) in enumerate(zip(stages, listed)) if a != b),
                             min(len(stages), len(listed)))
                traced_name = stages[first][0] if first < len(stages) else "the end"
                listed_name = listed[first][0] if first < len(listed) else "the end"
                check(False, f"chain {chain} differs from the chain file at stage {first}: "
                             f"{traced_name} in the netlist, {listed_name} in the file")
            else:
                check(True, f"chain {chain} matches the chain file stage for stage")
        scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDFH")}
        outside = scan_flops - traced_flops
        check(not outside, f"{len(scan_flops) - len(outside)} of {len(scan_flops)} scan flops are on a chain"
              + (f", {sorted(outside)[0]} is not" if outside else ""))

        # Check that every clock gate opens in shift mode
        gates = [name for name, (cell, _) in netlist.instances.items() if cell.startswith("ICG")]
        closed = [name for name in gates
                  if len(netlist.instances[name][1].get("SE", [])) != 1
                  or netlist.source(netlist.instances[name][1]["SE"][0]) != ("scan_en", 0)]
        check(not closed, f"{len(gates) - len(closed)} of {len(gates)} clock gates have SE on scan_en"
              + (f", {closed[0]} has not" if closed else ""))
        mode_loads = sum(1 for _, pins in netlist.instances.values() for bits in pins.values()
                         for bit in bits if netlist.source(bit)[0] == "scan_mode")
        print(f"  scan_mode reaches {mode_loads} pins")

        # Write the cell models, the pattern and the testbench
        lengths = {chain: sum(1 for _, _, lockup in chains[chain] if not lockup) for chain in range(CHAIN_COUNT)}
        cycles = 2 * max(lengths.values()) + MIN_WINDOW
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        print(f"writing the testbench for {cycles} shift cycles into {work}", flush=True)
        models = gate_sim.write_cell_library(netlist.cell_types(), work / "cells.v")
        rng = random.Random(args.seed)
        pattern = [rng.getrandbits(8) for _ in range(cycles)]
        (work / "pattern.hex").write_text("".join(f"{word:02x}\n" for word in pattern))
        trace = work / "trace.txt"
        trace.unlink(missing_ok=True)
        write_testbench(netlist, work / "scan_shift_tb.v", cycles, (work / "pattern.hex").resolve(), trace.resolve())

        # Build and run
        print(f"simulating with {args.simulator}", flush=True)
        sources = models + [Path(args.netlist), work / "scan_shift_tb.v"]
        build_time, run_time = gate_sim.compile_and_run(args.simulator, "scan_shift_tb", sources, work,
                                                        args.timeout, args.threads)

        # Find the delay of each chain
        print("comparing scan_out with scan_in", flush=True)
        scan_in, scan_out = read_trace(trace, cycles)
        found_lengths = []
        for chain in range(CHAIN_COUNT):
            expected_inverted = (lengths[chain] + inversions.get(chain, 0)) % 2 == 1
            matches = find_delays(scan_in[chain], scan_out[chain])
            found = ", ".join(f"{delay}{' inverted' if inverted else ''}" for delay, inverted in matches) or "none"
            found_lengths.append(str(matches[0][0]) if len(matches) == 1 else "?")
            check(matches == [(lengths[chain], expected_inverted)],
                  f"chain {chain}: {lengths[chain]} flops in the chain file, expected delay {lengths[chain]}"
                  f"{' inverted' if expected_inverted else ''}, found {found}")
        print(f"  chain lengths found: {' '.join(found_lengths)}")
        print(f"build {build_time:.1f} s, simulation {run_time:.1f} s, total {time.monotonic() - start:.1f} s")
    except CannotRun as error:
        print(f"scan_shift_sim: FAIL: cannot run: {error}")
        return 2

    if failures:
        print(f"scan_shift_sim: FAIL: {len(failures)} checks failed")
        return 1
    print("scan_shift_sim: all chains shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
