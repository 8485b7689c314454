"""Gate-level simulation support for the TXL netlist"""

import os
import re
import shutil
import signal
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OWN_CELLS = ROOT / "sim" / "asap7_seq_cells.v"
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
BUFFERS = ("BUFx", "HB1x", "HB2x", "HB3x", "HB4x")
INVERTING = ("INVx", "CKINVDCx")


class CannotRun(Exception):
    """The check cannot run, which is never a pass"""


# Netlist reading

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};,.:=])
  | (?P<space>\s+)
""", re.X)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CannotRun(f"unreadable netlist text near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "escaped":
            tokens.append(("name", match.group("escaped")))
        else:
            tokens.append((kind, match.group(kind)))
    if position != len(text):
        raise CannotRun(f"unreadable netlist text near: {text[position:position + 60]!r}")
    return tokens


class Netlist:
    """One flat module: its ports, instances and assignments"""

    def __init__(self, path):
        self.path = Path(path)
        self.module = None
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.aliases = {}
        self._read()
        self._drivers = None

    # Parse the statements of the first module
    def _read(self):
        if not self.path.is_file():
            raise CannotRun(f"no netlist at {self.path}")
        text = COMMENT.sub(" ", self.path.read_text())
        self.tokens = tokenize(text)
        self.index = 0
        while self.index < len(self.tokens):
            kind, value = self.tokens[self.index]
            if value == "module":
                if self.module is not None:
                    raise CannotRun(f"{self.path} holds more than one module, expected a flat netlist")
                self.index += 1
                self.module = self._take("name")
                self._skip_to(";")
            elif value == "endmodule":
                self.index += 1
            elif value in ("input", "output", "inout"):
                self._port_declaration(value)
            elif value in ("wire", "supply0", "supply1"):
                self._skip_to(";")
            elif value == "assign":
                self._assign()
            elif kind == "name":
                self._instance()
            else:
                raise CannotRun(f"unexpected {value!r} in {self.path}")
        if self.module is None:
            raise CannotRun(f"{self.path} holds no module")
        del self.tokens

    def _peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def _take(self, kind=None, value=None):
        if self.index >= len(self.tokens):
            raise CannotRun(f"{self.path} ends inside a statement")
        token_kind, token_value = self.tokens[self.index]
        if (kind and token_kind != kind) or (value and token_value != value):
            raise CannotRun(f"expected {value or kind} but found {token_value!r} in {self.path}")
        self.index += 1
        return token_value

    def _skip_to(self, symbol):
        while self._take() != symbol:
            pass

    def _range(self):
        if self._peek() != "[":
            return None
        self._take()
        msb = int(self._take("number"))
        self._take(value=":")
        lsb = int(self._take("number"))
        self._take(value="]")
        return msb, lsb

    def _port_declaration(self, direction):
        self._take()
        bits = self._range()
        while True:
            name = self._take("name")
            self.ports[name] = (direction, bits)
            self.port_order.append(name)
            if self._take() == ";":
                return

    # Read a connection: one net, a constant or a concatenation, as a list of bits
    def _expression(self):
        value = self._peek()
        if value == "{":
            self._take()
            bits = []
            while True:
                bits.extend(self._expression())
                if self._take() == "}":
                    return bits
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            if "'" not in value:
                raise CannotRun(f"unsized constant {value} in {self.path}")
            width = int(value.split("'")[0])
            return [f"1'b{bit}" for bit in _constant_bits(value, width)]
        if kind != "name":
            raise CannotRun(f"unexpected {value!r} in a connection in {self.path}")
        selected = self._range_or_bit()
        if selected is None:
            port = self.ports.get(value)
            if port and port[1]:
                msb, lsb = port[1]
                step = -1 if msb >= lsb else 1
                return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [value]
        msb, lsb = selected
        step = -1 if msb >= lsb else 1
        return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]

    def _range_or_bit(self):
        if self._peek() != "[":
            return None
        self._take()
        msb = int(self._take("number"))
        lsb = msb
        if self._peek() == ":":
            self._take()
            lsb = int(self._take("number"))
        self._take(value="]")
        return msb, lsb

    def _assign(self):
        self._take()
        left = self._expression()
        self._take(value="=")
        right = self._expression()
        self._take(value=";")
        if len(left) != len(right):
            raise CannotRun(f"assignment of {len(right)} bits to {len(left)} in {self.path}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def _instance(self):
        cell = self._take("name")
        name = self._take("name")
        self._take(value="(")
        pins = {}
        if self._peek() != ")":
            while True:
                self._take(value=".")
                pin = self._take("name")
                self._take(value="(")
                pins[pin] = self._expression() if self._peek() != ")" else []
                self._take(value=")")
                if self._take() == ")":
                    break
        else:
            self._take()
        self._take(value=";")
        if name in self.instances:
            raise CannotRun(f"instance {name} appears twice in {self.path}")
        self.instances[name] = (cell, pins)

    # Follow assignments to the net that carries a bit
    def net(self, bit):
        seen = set()
        while bit in self.aliases:
            if bit in seen:
                raise CannotRun(f"assignments form a loop at {bit}")
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def drivers(self):
        if self._drivers is None:
            self._drivers = {}
            for name, (cell, pins) in self.instances.items():
                for pin, bits in pins.items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for index, bit in enumerate(bits):
                        self._drivers[self.net(bit)] = (name, pin, index)
        return self._drivers

    def source(self, bit):
        """Follow buffers back from a net and return the net that feeds them and the inversions on the way"""
        drivers = self.drivers()
        inversions = 0
        seen = set()
        bit = self.net(bit)
        while bit in drivers and bit not in seen:
            seen.add(bit)
            name, pin, _ = drivers[bit]
            cell, pins = self.instances[name]
            if cell.startswith(INVERTING):
                inversions += 1
            elif not cell.startswith(BUFFERS):
                break
            if not pins.get("A"):
                break
            bit = self.net(pins["A"][0])
        return bit, inversions

    def cell_types(self):
        return {cell for cell, _ in self.instances.values()}

    def port_bits(self, name):
        direction, bits = self.ports[name]
        if bits is None:
            return [name]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def width(self, name):
        bits = self.ports[name][1]
        return 1 if bits is None else abs(bits[0] - bits[1]) + 1


def _constant_bits(value, width):
    base_letter = value.split("'")[1].lstrip("sS")[0].lower()
    digits = value.split("'")[1].lstrip("sS")[1:].replace("_", "").lower()
    if base_letter == "b":
        text = digits
    elif base_letter == "h":
        text = "".join(digit * 4 if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    elif base_letter == "o":
        text = "".join(digit * 3 if digit in "xz" else format(int(digit, 8), "03b") for digit in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(width, "0")[-width:]
    return list(text)


# Cell library

def own_model_names():
    if not OWN_CELLS.is_file():
        raise CannotRun(f"no own cell models at {OWN_CELLS}")
    return set(re.findall(r"^`TXL_\w+\((\w+)\)", OWN_CELLS.read_text(), re.M))


def kit_modules():
    modules = {}
    for file_name in KIT_FILES:
        path = KIT_MODELS / file_name
        if not path.is_file():
            raise CannotRun(f"no kit cell models at {path}")
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", path.read_text(), re.M | re.S):
            modules[match.group(1)] = match.group(0)
    return modules


def write_cell_library(cells, path):
    """Write models of the netlist's cells and return the model files to compile"""
    own = own_model_names()
    kit = kit_modules()
    macro_files = []
    blocks = []
    missing = []
    for cell in sorted(cells):
        if cell in own:
            continue
        if cell.startswith(PHYSICAL):
            blocks.append(f"module {cell};\nendmodule\n")
            continue
        model = ROOT / "sim" / f"{cell}.sv"
        if model.is_file():
            macro_files.append(model)
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL|R)", cell)
        if not match or match.group(1) not in kit:
            missing.append(cell)
            continue
        # Rename the kit's RVT model to this Vt and drop its timing block
        block = kit[match.group(1)].replace(f"{match.group(1)}_ASAP7_75t_R", cell, 1)
        block = re.sub(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", "", block, flags=re.M | re.S)
        if "altos_" in block:
            missing.append(cell)
            continue
        blocks.append(block + "\n")
    if missing:
        raise CannotRun(f"no simulation model for {len(missing)} cell types: {' '.join(missing)}")
    path.write_text("// Cell models for gate-level simulation, written by scripts/gate_sim.py from the ASAP7 kit\n"
                    "`timescale 1ns/1ps\n\n" + "\n".join(blocks))
    return [OWN_CELLS, path] + macro_files


# Tools

def find_tool(name):
    path = shutil.which(name)
    if not path:
        raise CannotRun(f"{name} is not on PATH")
    return path


def run(command, log, timeout, label):
    """Run one tool, keep its output in a log, and raise CannotRun on failure or time-out"""
    print(f"  {label} ...", flush=True)
    start = time.monotonic()
    with open(log, "w") as output:
        # Run the tool in its own process group, so a time-out also ends the compilers it starts
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{label} timed out after {timeout} s, see {log}")
    seconds = time.monotonic() - start
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CannotRun(f"{label} failed with status {status}, see {log}:\n    " + "\n    ".join(tail))
    print(f"  {label} took {seconds:.1f} s", flush=True)
    return seconds


def compile_and_run(simulator, top, sources, work, timeout, threads):
    """Build a testbench with Verilator or Icarus, run it, and return the two times"""
    work = Path(work)
    if simulator == "verilator":
        find_tool("verilator")
        binary = work / "obj" / top
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--timescale", "1ns/1ps", "--top-module", top, "-j", str(threads),
                 "--Mdir", str(work / "obj"), "-o", top] + [str(source) for source in sources]
        execute = [str(binary)]
    elif simulator == "icarus":
        find_tool("iverilog")
        find_tool("vvp")
        binary = work / f"{top}.vvp"
        build = ["iverilog", "-g2012", "-o", str(binary), "-s", top] + [str(source) for source in sources]
        execute = ["vvp", "-n", str(binary)]
    else:
        raise CannotRun(f"unknown simulator {simulator}")
    build_time = run(build, work / "build.log", timeout, f"build with {simulator}")
    run_time = run(execute, work / "run.log", timeout, "simulation")
    return build_time, run_time
