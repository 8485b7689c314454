#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
from gate_sim import CannotRun  # noqa: E402

# Output ports by kind, as the TXL interface lists them
CONTROL_OUTPUTS = ("agt_snp_ready", "agt_rsp_ready", "agt_wb_ready", "agt_dat_credit_rsp", "agt_dat_credit_wb",
                   "phy_flit_valid", "apb_pready", "apb_pslverr")
DATA_OUTPUTS = ("phy_flit", "apb_prdata", "scan_out")
ID_VALUE = 0x54584C01
RESET_PCLK_CYCLES = 20
RUN_CLK_CYCLES = 600


def write_testbench(netlist, path, trace_file):
    """Reset both domains with every input known, release, enable credits, read ID and record the outputs"""
    declarations = []
    connections = []
    for port in netlist.port_order:
        direction, _ = netlist.ports[port]
        width = netlist.width(port)
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "reg" if direction == "input" else "wire"
        declarations.append(f"  {kind} {vector}{port};")
        connections.append(f"    .{port}({port})")
    inputs = [port for port in netlist.port_order if netlist.ports[port][0] == "input"]
    clear = "\n".join(f"    {port} = '0;" for port in inputs if port not in ("clk", "pclk"))
    control = ", ".join(CONTROL_OUTPUTS)
    control_format = " ".join("%b" for _ in CONTROL_OUTPUTS)
    data = "\n".join(f'    $fwrite(trace, "data {port} %b\\n", {port});' for port in DATA_OUTPUTS)
    declaration_list = "\n".join(declarations)
    port_list = ",\n".join(connections)
    path.write_text(f"""// Four-state reset testbench, written by scripts/four_state_sim.py
`timescale 1ns/1ps

module four_state_tb;
{declaration_list}
  integer trace;
  integer cycle;
  reg released = 1'b0;
  reg [31:0] read_data;

  txl dut (
{port_list}
  );

  // Clocks, never on one edge
  initial clk = 1'b0;
  always #0.5 clk = ~clk;
  initial begin
    pclk = 1'b0;
    #0.25;
    forever #5 pclk = ~pclk;
  end

  // Record the control outputs in the middle of every clk cycle after the release
  always @(negedge clk) begin
    if (released) begin
      $fwrite(trace, "cycle %0d {control_format}\\n", cycle, {control});
      cycle = cycle + 1;
    end
  end

  // Read one register
  task apb_read(input [11:0] address, output [31:0] value);
    integer waits;
    begin
      @(posedge pclk) #1;
      apb_psel = 1'b1;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      @(posedge pclk) #1;
      apb_penable = 1'b1;
      @(posedge pclk);
      waits = 0;
      while (apb_pready !== 1'b1 && waits < 32) begin
        @(posedge pclk);
        waits = waits + 1;
      end
      value = apb_pready === 1'b1 ? apb_prdata : 32'bx;
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  initial begin
    trace = $fopen("{trace_file}", "w");
    cycle = 0;

    // Hold both resets with every input at a known value
{clear}
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat ({RESET_PCLK_CYCLES}) @(posedge pclk);
    $fwrite(trace, "reset {control_format}\\n", {control});

    // Release, then let the agent count credits and read ID
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    repeat (50) @(posedge clk);
    agt_dat_credit_en = 1'b1;
    repeat (5) @(posedge pclk);
    apb_read(12'h000, read_data);
    $fwrite(trace, "read %b\\n", read_data);
    while (cycle < {RUN_CLK_CYCLES}) @(posedge clk);
{data}
    $fclose(trace);
    $display("ran %0d cycles after the release", cycle);
    $finish;
  end
endmodule
""")


def read_trace(path):
    """Return the samples at the end of reset and after the release, the ID read and the data outputs"""
    if not path.is_file():
        raise CannotRun(f"the simulation wrote no trace at {path}")
    at_reset = None
    samples = []
    read_value = None
    data = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] in ("reset", "cycle"):
            values = fields[1:] if fields[0] == "reset" else fields[2:]
            if len(values) != len(CONTROL_OUTPUTS) or any(set(value) - set("01xz") for value in values):
                raise CannotRun(f"unparsed trace line {number}: {line}")
            if fields[0] == "reset":
                at_reset = values
            else:
                samples.append((int(fields[1]), values))
        elif len(fields) == 2 and fields[0] == "read" and not set(fields[1]) - set("01xz"):
            read_value = fields[1]
        elif len(fields) == 3 and fields[0] == "data" and not set(fields[2]) - set("01xz"):
            data[fields[1]] = fields[2]
        else:
            raise CannotRun(f"unparsed trace line {number}: {line}")
    if at_reset is None or read_value is None or set(data) != set(DATA_OUTPUTS):
        raise CannotRun(f"the trace {path} is incomplete")
    if len(samples) != RUN_CLK_CYCLES:
        raise CannotRun(f"the trace has {len(samples)} samples after the release, expected {RUN_CLK_CYCLES}")
    return at_reset, samples, read_value, data


def main():
    parser = argparse.ArgumentParser(description="Reset the netlist in a four-state simulation and look for X or Z "
                                                 "on the control outputs.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for the testbench, the build and the logs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    failures = []

    def check(passed, text):
        print(f"  {'ok  ' if passed else 'FAIL'}  {text}", flush=True)
        if not passed:
            failures.append(text)

    try:
        start = time.monotonic()

        # Read the netlist and sort its outputs
        print(f"reading {args.netlist}", flush=True)
        netlist = gate_sim.Netlist(args.netlist)
        print(f"  {len(netlist.instances)} instances")
        outputs = {port for port, (direction, _) in netlist.ports.items() if direction != "input"}
        unsorted = outputs - set(CONTROL_OUTPUTS) - set(DATA_OUTPUTS)
        if unsorted:
            raise CannotRun(f"outputs that are neither control nor data: {' '.join(sorted(unsorted))}")
        absent = (set(CONTROL_OUTPUTS) | set(DATA_OUTPUTS)) - outputs
        if absent:
            raise CannotRun(f"outputs missing from the netlist: {' '.join(sorted(absent))}")
        for port in ("clk", "pclk", "rst_n", "presetn", "agt_dat_credit_en", "apb_psel", "apb_penable",
                     "apb_pwrite", "apb_paddr"):
            if netlist.ports.get(port, ("",))[0] != "input":
                raise CannotRun(f"the netlist has no input {port}")

        # Write the cell models and the testbench
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        print(f"writing the testbench into {work}", flush=True)
        models = gate_sim.write_cell_library(netlist.cell_types(), work / "cells.v")
        trace = work / "trace.txt"
        trace.unlink(missing_ok=True)
        write_testbench(netlist, work / "four_state_tb.v", trace.resolve())

        # Build and run with Icarus, which keeps X and Z
        print("simulating with icarus", flush=True)
        sources = models + [Path(args.netlist), work / "four_state_tb.v"]
        build_time, run_time = gate_sim.compile_and_run("icarus", "four_state_tb", sources, work, args.timeout, 1)

        # Judge the control outputs from the release on
        print(f"checking {len(CONTROL_OUTPUTS)} control outputs over {RUN_CLK_CYCLES} cycles after the release",
              flush=True)
        at_reset, samples, read_value, data = read_trace(trace)
        unknown_at_reset = [port for port, value in zip(CONTROL_OUTPUTS, at_reset) if set(value) - set("01")]
        print(f"  at the end of reset: {', '.join(unknown_at_reset) or 'no control output'} X or Z")
        for index, port in enumerate(CONTROL_OUTPUTS):
            bad = [(cycle, values[index]) for cycle, values in samples if set(values[index]) - set("01")]
            if bad:
                check(False, f"{port} is {bad[0][1]} in cycle {bad[0][0]} after the release, "
                             f"and X or Z in {len(bad)} of {len(samples)} cycles")
            else:
                rises = sum(1 for (_, a), (_, b) in zip(samples, samples[1:]) if a[index] == "0" and b[index] == "1")
                check(True, f"{port} known in every cycle, {rises} rises")
        read_known = not set(read_value) - set("01")
        check(read_known and int(read_value, 2) == ID_VALUE,
              f"ID reads {hex(int(read_value, 2)) if read_known else read_value}, expected {hex(ID_VALUE)}")
        for port in DATA_OUTPUTS:
            unknown = sum(1 for bit in data[port] if bit not in "01")
            print(f"  data output {port}: {unknown} of {len(data[port])} bits X or Z at the end (not judged)")
        print(f"build {build_time:.1f} s, simulation {run_time:.1f} s, total {time.monotonic() - start:.1f} s")
    except CannotRun as error:
        print(f"four_state_sim: FAIL: cannot run: {error}")
        return 2

    if failures:
        print(f"four_state_sim: FAIL: {len(failures)} checks failed")
        return 1
    print("four_state_sim: every control output is known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
