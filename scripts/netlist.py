# ============================================================================
# netlist.py : structural netlist reader and cell models
# ============================================================================

import os
import re
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
CLOCK_GATES = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Reader:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token}' "
                               f"at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # One net bit, a bus, a constant or a concatenation, as a list of bits
    # from the most significant down.
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.source}: bad concatenation near '{separator}'")
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b":
                number = int(digits, {"h": 16, "d": 10}[base])
                digits = format(number, "b")
            digits = digits.rjust(int(size), "0")[-int(size):]
            return [f"1'b{digit}" for digit in digits]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        if token in module.widths and module.widths[token] is not None:
            high, low = module.widths[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(handle.read(), path)
        while reader.peek() is not None:
            token = reader.take()
            if token != "module":
                raise NetlistError(f"{path}: expected 'module', found '{token}'")
            module = Module(reader.take())
            modules[module.name] = module
            reader.take("(")
            separator = reader.take() if reader.peek() == ")" else ","
            while separator == ",":
                module.ports.append(reader.take())
                separator = reader.take()
            if separator != ")":
                raise NetlistError(f"{path}: bad port list of {module.name} near '{separator}'")
            reader.take(";")
            while True:
                token = reader.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    width = reader.range()
                    while True:
                        name = reader.take()
                        module.widths[name] = width
                        if token != "wire":
                            module.directions[name] = token
                        if reader.take() == ";":
                            break
                elif token == "assign":
                    left = reader.expression(module)
                    reader.take("=")
                    right = reader.expression(module)
                    reader.take(";")
                    if len(left) != len(right):
                        raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
                    module.assigns.extend(zip(left, right))
                else:
                    cell = token
                    name = reader.take()
                    reader.take("(")
                    pins = {}
                    separator = reader.take() if reader.peek() == ")" else ","
                    while separator == ",":
                        reader.take(".")
                        pin = reader.take()
                        reader.take("(")
                        pins[pin] = reader.expression(module) if reader.peek() != ")" else []
                        reader.take(")")
                        separator = reader.take()
                    if separator != ")":
                        raise NetlistError(f"{path}: expected ',' or ')' after pin {pin} of {name}, "
                                           f"found '{separator}'")
                    reader.take(";")
                    module.instances[name] = (cell, pins)
    return modules


def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def read_cell_directions(path):
    """Pin directions of every module in a cell model file."""
    directions = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+\\?(\S+?)\s*\(", line)
            if match:
                current = directions.setdefault(match.group(1), {})
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^]]*\]\s*)?(\w+)", line)
            if match and current is not None:
                current[match.group(2)] = match.group(1)
            if re.match(r"\s*endmodule", line):
                current = None
    return directions


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def kit_libraries():
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "OA", "SIMPLE"):
            files.append(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_211120.lib.gz")
        files.append(f"asap7sc7p5t_INVBUF_{flavour}_SS_nldm_220122.lib.gz")
        files.append(f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    paths = [os.path.join(KIT_LIB_DIR, name) for name in files]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        raise NetlistError(f"kit Liberty missing: {missing[0]}")
    return paths


# Logic and flops come from the Liberty functions. The clock gates have no
# function there, and cells without pins (taps, fillers) get empty modules.
def write_cell_models(work_dir, modules, macro_models):
    """Model files for every cell of the netlists, and each cell's pin directions."""
    used_cells = {}
    for module in modules.values():
        for cell, pins in module.instances.values():
            if cell not in modules:
                used_cells[cell] = used_cells.get(cell, False) or bool(pins)

    os.makedirs(work_dir, exist_ok=True)
    liberty_models = os.path.join(work_dir, "liberty_cells.v")
    commands = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in kit_libraries()] +
                         [f"write_verilog -noattr {liberty_models}"])
    log = os.path.join(work_dir, "cells.log")
    if os.path.exists(liberty_models):
        os.remove(liberty_models)
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", commands], stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode != 0 or not os.path.exists(liberty_models):
        raise NetlistError(f"cell models from Liberty failed, see {log}")
    directions = read_cell_directions(liberty_models)
    for model in macro_models:
        directions.update(read_cell_directions(model))

    extra = os.path.join(work_dir, "extra_cells.v")
    with open(extra, "w") as handle:
        for cell, connected in sorted(used_cells.items()):
            if cell in directions:
                continue
            if CLOCK_GATES.match(cell):
                handle.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                             "  reg enable;\n"
                             "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                             "  assign GCLK = CLK & enable;\n"
                             "endmodule\n\n")
                directions[cell] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
            elif not connected:
                handle.write(f"module {cell} ();\nendmodule\n\n")
                directions[cell] = {}
    unknown = sorted(cell for cell in used_cells if cell not in directions)
    if unknown:
        raise NetlistError(f"no model for cells {' '.join(unknown[:5])}")
    return [liberty_models, extra], directions


# Model files for a simulation of netlists, one path a line:
#   netlist.py models WORK_DIR MACRO_MODEL NETLIST...
if __name__ == "__main__":
    if len(sys.argv) < 5 or sys.argv[1] != "models":
        sys.exit("usage: netlist.py models WORK_DIR MACRO_MODEL NETLIST...")
    try:
        files, _ = write_cell_models(sys.argv[2], read(sys.argv[4:]), [sys.argv[3]])
    except (NetlistError, OSError) as error:
        sys.exit(f"netlist.py: {error}")
    print("\n".join(files))
