#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = KIT / "sg13g2_sram/verilog"
SRAM_CORE_MODEL = SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
BENCH = ROOT / "tb/msdd_scan_tb.sv"
BAD_CASE = ROOT / "tests/cases/scan_shift_bad/make_bad.py"
DEFAULT_OUT = ROOT / "build/sim_checks"
DEFAULT_TILE = ROOT / "build/flow/msdd_tile/final.v"

CHAINS = {"msdd_tile": 2, "msdd_top": 16}
PATTERN_BITS = 256          # bits compared on every chain beyond its own length
BUILD_SECONDS = 900
RUN_SECONDS = 300
THREADS = 4


class CheckError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"\\]+)|([(){}:;,])', re.S)


def liberty_groups(text):
    """Parses Liberty into nested (name, args, attributes, groups) tuples."""
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("word", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("punct", match.group(3)))

    position = 0

    def body():
        nonlocal position
        attributes = {}
        groups = []
        while position < len(tokens) and tokens[position] != ("punct", "}"):
            kind, name = tokens[position]
            position += 1
            if kind == "punct":
                continue
            if tokens[position] == ("punct", ":"):
                position += 1
                value = []
                while tokens[position] != ("punct", ";") and tokens[position] != ("punct", "}"):
                    value.append(tokens[position][1])
                    position += 1
                attributes[name] = " ".join(value)
                if tokens[position] == ("punct", ";"):
                    position += 1
            elif tokens[position] == ("punct", "("):
                position += 1
                args = []
                while tokens[position] != ("punct", ")"):
                    if tokens[position][0] != "punct":
                        args.append(tokens[position][1])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == ("punct", "{"):
                    position += 1
                    inner_attributes, inner_groups = body()
                    position += 1
                    groups.append((name, args, inner_attributes, inner_groups))
                elif position < len(tokens) and tokens[position] == ("punct", ";"):
                    position += 1
        return attributes, groups

    _, groups = body()
    return groups


class Cell:
    def __init__(self, name, attributes, groups):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.gate = attributes.get("clock_gating_integrated_cell")
        self.gate_pins = {}
        for group_name, args, pin_attributes, _ in groups:
            if group_name == "pin":
                direction = pin_attributes.get("direction")
                if direction == "input":
                    self.inputs.append(args[0])
                elif direction == "output":
                    self.outputs[args[0]] = pin_attributes.get("function", pin_attributes.get("state_function", ""))
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                    if pin_attributes.get(role) == "true":
                        self.gate_pins[role] = args[0]
            elif group_name in ("ff", "latch"):
                self.state = (group_name, args, pin_attributes)

        single = len(self.inputs) == 1 and len(self.outputs) == 1
        function = re.sub(r"[\s()]", "", next(iter(self.outputs.values()), ""))
        if self.gate:
            self.kind = "clock_gate"
        elif self.state and self.state[0] == "ff":
            self.kind = "scan_flop" if "SCD" in self.inputs and "SCE" in self.inputs else "flop"
        elif self.state:
            self.kind = "latch"
        elif single and function == self.inputs[0]:
            self.kind = "buffer"
        elif single and function == "!" + self.inputs[0]:
            self.kind = "inverter"
        elif not self.inputs and function in ("0", "1"):
            self.kind = "tie"
        else:
            self.kind = "logic"

    def data_input(self):
        return self.inputs[0]

    def clock_pin(self):
        if self.kind == "clock_gate":
            return self.gate_pins["clock_gate_clock_pin"]
        return self.state[2]["clocked_on"].strip("!() ")

    def inverting(self, pin):
        return self.state is not None and self.outputs[pin].strip() == self.state[1][1]


def read_cells(path):
    if not path.is_file():
        raise CheckError(f"cannot read the cell library {path}")
    try:
        groups = liberty_groups(path.read_text())
    except IndexError:
        raise CheckError(f"cannot parse {path}")
    cells = {}
    for name, args, attributes, groups in groups:
        if name != "library":
            continue
        for group_name, cell_args, cell_attributes, cell_groups in groups:
            if group_name == "cell":
                cells[cell_args[0]] = Cell(cell_args[0], cell_attributes, cell_groups)
    if not cells:
        raise CheckError(f"no cells in {path}")
    return cells


def verilog_expression(function, cell):
    if not re.fullmatch(r"[\w!*+^()\s]*", function) or re.search(r"\w\s+\w", function):
        raise CheckError(f"cannot model {cell}: function '{function}'")
    return function.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")


def cell_model(cell):
    ports = list(cell.outputs) + cell.inputs
    lines = ["`timescale 1ns / 1ps", f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  output {pin};" for pin in cell.outputs] + [f"  input {pin};" for pin in cell.inputs]

    # The kit's clock gate has a statetable and no function, so it is written out here.
    if cell.kind == "clock_gate":
        if cell.gate not in ("latch_posedge", "latch_posedge_precontrol"):
            raise CheckError(f"cannot model clock gate {cell.name} of type {cell.gate}")
        clock = cell.gate_pins["clock_gate_clock_pin"]
        enable = [cell.gate_pins[role] for role in ("clock_gate_enable_pin", "clock_gate_test_pin") if role in cell.gate_pins]
        lines += ["  reg enabled;",
                  f"  always @* if (!{clock}) enabled = {' | '.join(enable)};",
                  f"  assign {cell.gate_pins['clock_gate_out_pin']} = {clock} & enabled;"]
    elif cell.state:
        kind, (state, state_bar), attributes = cell.state
        lines += [f"  reg {state};", f"  wire {state_bar} = ~{state};"]
        clear = verilog_expression(attributes["clear"], cell.name) if "clear" in attributes else "1'b0"
        preset = verilog_expression(attributes["preset"], cell.name) if "preset" in attributes else "1'b0"
        lines += [f"  wire clear = {clear};", f"  wire preset = {preset};"]
        if kind == "ff":
            lines += [f"  wire clock = {verilog_expression(attributes['clocked_on'], cell.name)};",
                      f"  wire next = {verilog_expression(attributes['next_state'], cell.name)};",
                      "  always @(posedge clock or posedge clear or posedge preset)",
                      f"    if (clear) {state} <= 1'b0;",
                      f"    else if (preset) {state} <= 1'b1;",
                      f"    else {state} <= next;"]
        else:
            lines += [f"  wire enable = {verilog_expression(attributes['enable'], cell.name)};",
                      f"  wire data = {verilog_expression(attributes['data_in'], cell.name)};",
                      "  always @*",
                      f"    if (clear) {state} = 1'b0;",
                      f"    else if (preset) {state} = 1'b1;",
                      f"    else if (enable) {state} = data;"]
    for pin, function in cell.outputs.items():
        if function and cell.kind != "clock_gate":
            lines.append(f"  assign {pin} = {verilog_expression(function, cell.name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# NETLISTS
NETLIST_TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)
    |\\(?P<escaped>\S+)
    |(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
    |(?P<name>[A-Za-z_][\w$]*)
    |(?P<punct>[()\[\]{}.,;:=\#])
    |(?P<other>\S)""", re.X | re.S)


class Instance:
    __slots__ = ("type", "name", "pins", "port_nets")

    def __init__(self, type_name, name):
        self.type = type_name
        self.name = name
        self.pins = {}          # pin -> list of net bits, most significant first
        self.port_nets = {}     # child port bit -> parent net bit, for modules


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = {}         # port -> (direction, bits)
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = {}

    def bits(self, name, select=None):
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in self.ranges:
            return self.bits(name, self.ranges[name])
        return [name]


def constant_bits(text):
    width, _, rest = text.partition("'")
    if not rest:
        return [f"1'b{digit}" for digit in format(int(text), "032b")]
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    size = {"b": 1, "o": 3, "h": 4}.get(base)
    if size is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * size if digit in "xz" else format(int(digit, 16), f"0{size}b") for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "x" if bits[:1] == "x" else "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def parse_expression(tokens, module):
    """Net bits of a connection or assignment, most significant first."""
    position = 0

    def item():
        nonlocal position
        kind, value = tokens[position]
        if value == "{" and kind == "punct":
            position += 1
            bits = []
            while tokens[position] != ("punct", "}"):
                if tokens[position] == ("punct", ","):
                    position += 1
                    continue
                bits += item()
            position += 1
            return bits
        if kind == "number":
            position += 1
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            raise CheckError(f"{module.source}: cannot read '{value}' in a connection of {module.name}")
        position += 1
        select = None
        if position < len(tokens) and tokens[position] == ("punct", "["):
            high = int(tokens[position + 1][1])
            if tokens[position + 2] == ("punct", ":"):
                select = (high, int(tokens[position + 3][1]))
                position += 5
            else:
                select = (high, high)
                position += 3
        return module.bits(value, select)

    bits = []
    while position < len(tokens):
        bits += item()
    return bits


def parse_netlist(path):
    try:
        return read_statements(path)
    except (IndexError, ValueError):
        raise CheckError(f"{path}: cannot parse a statement of the netlist")


def read_statements(path):
    text = Path(path).read_text(errors="replace")
    modules = {}
    module = None
    statement = []

    def close(statement):
        if not statement:
            return
        kind, word = statement[0]
        if kind == "name" and word == "module":
            return
        if module is None:
            raise CheckError(f"{path}: statement outside a module")
        if kind == "name" and word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            position = 1
            select = None
            if statement[position] == ("punct", "["):
                select = (int(statement[position + 1][1]), int(statement[position + 3][1]))
                position += 5
            names = [value for kind, value in statement[position:] if kind in ("name", "escaped")]
            for name in names:
                if select:
                    module.ranges[name] = select
                if word in ("input", "output", "inout"):
                    module.ports[name] = (word, module.bits(name))
                elif word in ("supply0", "supply1"):
                    module.assigns.append(([name], [f"1'b{word[-1]}"]))
            return
        if kind == "name" and word == "assign":
            split = statement.index(("punct", "="))
            module.assigns.append((parse_expression(statement[1:split], module),
                                   parse_expression(statement[split + 1:], module)))
            return
        if kind in ("name", "escaped"):
            position = 1
            if statement[position] == ("punct", "#"):
                depth = 0
                position += 1
                while True:
                    if statement[position] == ("punct", "("):
                        depth += 1
                    elif statement[position] == ("punct", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 1
            instance = Instance(word, statement[position][1])
            position += 2
            while statement[position] != ("punct", ")"):
                if statement[position] == ("punct", ","):
                    position += 1
                    continue
                if statement[position] != ("punct", "."):
                    raise CheckError(f"{path}: instance {instance.name} has a connection by position")
                pin = statement[position + 1][1]
                position += 3
                start = position
                depth = 1
                while True:
                    if statement[position] == ("punct", "("):
                        depth += 1
                    elif statement[position] == ("punct", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                instance.pins[pin] = parse_expression(statement[start:position], module)
                position += 1
            module.instances.append(instance)
            return
        raise CheckError(f"{path}: cannot read a statement starting '{word}' in {module.name}")

    for match in NETLIST_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "other":
            raise CheckError(f"{path}: unexpected '{value}' near offset {match.start()}")
        if kind == "name" and value == "endmodule":
            close(statement)
            statement = []
            module = None
            continue
        if kind == "name" and value == "module" and not statement:
            statement = [(kind, value)]
            continue
        if (kind, value) == ("punct", ";"):
            if statement and statement[0] == ("name", "module"):
                name = statement[1][1]
                module = Module(name, path)
                modules[name] = module
                statement = []
                continue
            close(statement)
            statement = []
            continue
        statement.append((kind, value))
    if module is not None:
        raise CheckError(f"{path}: module {module.name} has no endmodule")
    return modules


def model_ports(path, name):
    """Port directions of a macro's simulation model."""
    text = Path(path).read_text(errors="replace")
    body = re.search(rf"\bmodule\s+{re.escape(name)}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise CheckError(f"{path} does not define {name}")
    module = Module(name, path)
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body.group(1), re.M):
        for port in re.findall(r"[A-Za-z_]\w*", names):
            if high:
                module.ranges[port] = (int(high), int(low))
            module.ports[port] = (direction, module.bits(port))
    return module


# DESIGN
class Design:
    def __init__(self, netlists, cells):
        self.cells = cells
        self.modules = {}
        for path in netlists:
            for name, module in parse_netlist(path).items():
                if name in self.modules:
                    raise CheckError(f"module {name} is defined in {self.modules[name].source} and in {path}")
                self.modules[name] = module
        used = {instance.type for module in self.modules.values() for instance in module.instances}
        tops = [name for name in self.modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"the netlists have {len(tops)} top modules: {' '.join(tops) or 'none'}")
        self.top = self.modules[tops[0]]

        # Macros take the kit's models, and every other type must be a cell.
        self.models = {}
        for type_name in sorted(used - set(self.modules) - set(cells)):
            model = SRAM_MODELS / f"{type_name}.v"
            if not model.is_file():
                raise CheckError(f"no netlist, cell or kit model for {type_name}")
            self.models[type_name] = model_ports(model, type_name)
        self.used_cells = sorted(used & set(cells))

        self.conflicts = []
        for module in self.modules.values():
            self.connect(module)

    def definition(self, type_name):
        return self.modules.get(type_name) or self.models.get(type_name)

    def connect(self, module):
        drivers = module.drivers

        def drive(bit, driver):
            if bit in drivers and not bit.startswith("1'b"):
                self.conflicts.append(f"{module.name}: {bit}")
            drivers[bit] = driver

        for port, (direction, bits) in module.ports.items():
            if direction == "input":
                for bit in bits:
                    drive(bit, ("input", bit))
        for instance in module.instances:
            cell = self.cells.get(instance.type)
            if cell:
                for pin in cell.outputs:
                    for bit in instance.pins.get(pin, []):
                        drive(bit, ("cell", instance, pin))
                continue
            child = self.definition(instance.type)
            for port, bits in instance.pins.items():
                if port not in child.ports:
                    raise CheckError(f"{module.name}: {instance.name} connects {port}, which {instance.type} does not have")
                direction, port_bits = child.ports[port]
                if bits and len(bits) != len(port_bits):
                    raise CheckError(f"{module.name}: {instance.name}.{port} has {len(bits)} bits, not {len(port_bits)}")
                for port_bit, bit in zip(port_bits, bits):
                    instance.port_nets[port_bit] = bit
                    if direction == "output":
                        drive(bit, ("module", instance, port_bit))
        for left, right in module.assigns:
            if len(left) != len(right):
                raise CheckError(f"{module.name}: an assignment of {len(right)} bits to {len(left)}")
            for bit, source in zip(left, right):
                drive(bit, ("alias", source))

    def module_at(self, place):
        return self.modules[place[-1].type] if place else self.top

    def trace_back(self, place, net, through_gates=False):
        """Follows a net back through buffers and inverters (and clock gates if
        asked) and across levels. Returns (kind, place, object, detail, inversions)."""
        inversions = 0
        for _ in range(100000):
            if net.startswith("1'b"):
                return ("constant", place, None, net, inversions)
            driver = self.module_at(place).drivers.get(net)
            if driver is None:
                return ("undriven", place, None, net, inversions)
            kind = driver[0]
            if kind == "alias":
                net = driver[1]
            elif kind == "input":
                if not place:
                    return ("port", place, None, net, inversions)
                net = place[-1].port_nets.get(net)
                place = place[:-1]
                if net is None:
                    return ("undriven", place, None, driver[1], inversions)
            elif kind == "module":
                instance, port_bit = driver[1], driver[2]
                if instance.type not in self.modules:
                    return ("macro", place, instance, port_bit, inversions)
                place = place + (instance,)
                net = port_bit
            else:
                instance, pin = driver[1], driver[2]
                cell = self.cells[instance.type]
                if cell.kind in ("buffer", "inverter"):
                    inversions += cell.kind == "inverter"
                    net = instance.pins.get(cell.data_input(), ["1'bz"])[0]
                elif through_gates and cell.kind == "clock_gate":
                    net = instance.pins.get(cell.clock_pin(), ["1'bz"])[0]
                elif cell.kind == "tie":
                    return ("constant", place, instance, pin, inversions)
                else:
                    return ("cell", place, instance, pin, inversions)
        return ("loop", place, None, net, inversions)

    def flops(self, kind, place=()):
        for instance in self.module_at(place).instances:
            cell = self.cells.get(instance.type)
            if cell and cell.kind == kind:
                yield place, instance
            elif instance.type in self.modules:
                yield from self.flops(kind, place + (instance,))

    def clock_root(self, place, flop):
        cell = self.cells[flop.type]
        net = flop.pins.get(cell.clock_pin(), ["1'bz"])[0]
        kind, _, _, detail, _ = self.trace_back(place, net, through_gates=True)
        return detail if kind == "port" else f"{kind} {detail}"


def full_name(place, instance):
    return "/".join([item.name for item in place] + [instance.name])


def describe(source):
    kind, place, instance, detail, _ = source
    where = "/".join(item.name for item in place)
    if kind == "cell":
        return f"{instance.type} {full_name(place, instance)} pin {detail}"
    if kind == "constant":
        return f"a constant ({instance.type if instance else detail})"
    if kind == "macro":
        return f"macro {full_name(place, instance)} pin {detail}"
    return f"{kind} net {detail}" + (f" in {where}" if where else "")


# CHAINS
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.fault = None
        self.inversions = 0
        self.clocks = Counter()


def trace_chains(design, count):
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        input_bit, output_bit = f"scan_in[{index}]", f"scan_out[{index}]"
        if output_bit not in design.top.drivers:
            chain.fault = f"{design.top.name} has no port {output_bit}"
            continue
        source = design.trace_back((), output_bit)
        seen = set()
        while True:
            kind, place, instance, detail, inversions = source
            chain.inversions += inversions
            if kind == "port" and not place:
                if detail != input_bit:
                    chain.fault = f"reaches {detail} instead of {input_bit}"
                break
            cell = design.cells.get(instance.type) if instance is not None else None
            if kind != "cell" or cell.kind != "scan_flop" or detail not in cell.outputs:
                sink = f"the scan input of {full_name(*chain.flops[-1])}" if chain.flops else output_bit
                chain.fault = f"broken: {sink} comes from {describe(source)}"
                break
            key = (place, instance)
            if key in seen:
                chain.fault = f"loops at {full_name(place, instance)}"
                break
            seen.add(key)
            chain.flops.append(key)
            chain.inversions += cell.inverting(detail)
            source = design.trace_back(place, instance.pins.get("SCD", ["1'bz"])[0])
        chain.flops.reverse()
        for place, flop in chain.flops:
            chain.clocks[design.clock_root(place, flop)] += 1
    return chains


def flow_chain_clocks(design_name):
    """Clock of each chain as the flow's SCAN_CHAINS setting gives it."""
    config = ROOT / "flow" / design_name / "config.mk"
    if not config.is_file():
        return {}
    text = config.read_text().replace("\\\n", " ")
    found = re.search(r"^export\s+SCAN_CHAINS\s*=\s*(.*)$", text, re.M)
    if not found:
        return {}
    words = found.group(1).split()
    clocks = {}
    for clock, scan_in, _ in zip(words[0::3], words[1::3], words[2::3]):
        clocks[int(re.search(r"\[(\d+)\]", scan_in).group(1))] = clock
    return clocks


def expected_clocks(top_name, count):
    clocks = flow_chain_clocks(top_name)
    if top_name == "msdd_top":
        tile = flow_chain_clocks("msdd_tile")
        for index in range(count):
            if index not in clocks and index % 2 in tile:
                clocks[index] = tile[index % 2]
    return clocks


def chain_owner(top_name, index):
    if top_name == "msdd_top" and index < 12:
        return f"u_tile{index // 2} chain {index % 2}"
    return top_name


# SIMULATION
def write_models(design, folder):
    path = folder / "cells.v"
    path.write_text("".join(cell_model(design.cells[name]) for name in design.used_cells))
    models = [path]
    if design.models:
        models += sorted({str(SRAM_MODELS / f"{name}.v") for name in design.models}) + [str(SRAM_CORE_MODEL)]
    return models


def build(design, netlists, folder):
    verilator = shutil.which("verilator")
    if not verilator:
        raise CheckError("verilator not found")
    models = write_models(design, folder)
    objects = folder / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = [verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", "--top-module", "msdd_scan_tb",
               "--Mdir", str(objects), "-j", str(THREADS), "--build-jobs", str(THREADS), "-o", "scan_sim"]
    if design.top.name == "msdd_tile":
        command.append("-DSCAN_TILE")
    command += [str(path) for path in models] + [str(Path(path).resolve()) for path in netlists] + [str(BENCH)]
    log = folder / "build.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS, cwd=folder)
        except subprocess.TimeoutExpired:
            raise CheckError(f"verilator took more than {BUILD_SECONDS} s (log {log})")
    errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("%Error")]
    if result.returncode != 0 or errors:
        raise CheckError(f"verilator failed: {errors[0] if errors else f'status {result.returncode}'} (log {log})")
    return objects / "scan_sim"


def simulate(binary, cycles, seed, folder):
    log = folder / "shift.log"
    command = [str(binary), f"+cycles={cycles}", f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS, cwd=folder)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the shift simulation took more than {RUN_SECONDS} s")
    log.write_text(result.stdout + result.stderr)
    inputs, outputs = [], []
    for line in result.stdout.splitlines():
        if line.startswith("SHIFT "):
            _, cycle, scan_in, scan_out = line.split()
            if int(cycle) != len(inputs):
                raise CheckError(f"the trace skips to cycle {cycle} (log {log})")
            inputs.append(int(scan_in, 16))
            outputs.append(int(scan_out, 16))
    if result.returncode != 0 or f"DONE {cycles} cycles" not in result.stdout or len(inputs) != cycles:
        raise CheckError(f"the shift simulation ended with status {result.returncode} after {len(inputs)} cycles (log {log})")
    return inputs, outputs


# The stitch joins each Q to the next SCD and drives scan_out through a buffer,
# so a chain does not invert: scan_out repeats scan_in as driven, never inverted.
def compare(inputs, outputs, index, length):
    """Empty if scan_out[index] repeats scan_in[index] exactly length cycles later, else why not."""
    driven = [(word >> index) & 1 for word in inputs]
    seen = [(word >> index) & 1 for word in outputs]
    cycles = len(driven)

    def delay_matches(delay, invert=0):
        return all(seen[delay + t] == driven[t] ^ invert for t in range(cycles - delay))

    if length is not None and length < cycles and delay_matches(length):
        return ""
    for invert, word in ((0, ""), (1, " inverted")):
        for delay in range(0, cycles - PATTERN_BITS // 2):
            if delay_matches(delay, invert):
                return f"the pattern came out{word} after {delay} cycles"
    return "the pattern never came out"


# CHECK
def write_top_netlist(database, folder):
    openroad = shutil.which("openroad")
    if not openroad:
        raise CheckError("openroad not found, which writes the netlist of a database")
    netlist = folder / f"{Path(database).stem}.v"
    script = folder / "write_netlist.tcl"
    script.write_text(f"read_db {Path(database).resolve()}\nwrite_verilog {netlist}\n")
    result = subprocess.run([openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"openroad could not write a netlist of {database}: {(result.stdout + result.stderr)[-400:]}")
    return netlist


def run_check(paths, out, seed):
    started = time.time()
    work = Path(out) / "scan_shift"
    work.mkdir(parents=True, exist_ok=True)
    netlists = []
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"cannot read {path}")
        netlists.append(write_top_netlist(path, work) if str(path).endswith(".odb") else Path(path))

    cells = read_cells(CELL_LIBERTY)
    design = Design(netlists, cells)
    top = design.top.name
    folder = work / top
    folder.mkdir(exist_ok=True)
    if top not in CHAINS:
        raise CheckError(f"top module {top} is neither msdd_top nor msdd_tile")
    if design.conflicts:
        raise CheckError(f"{len(design.conflicts)} nets have more than one driver, first {design.conflicts[0]}")
    count = CHAINS[top]
    print(f"scan shift of {top}: {' '.join(str(path) for path in netlists)}")

    # Chains from the netlist
    chains = trace_chains(design, count)
    flops = list(design.flops("scan_flop"))
    plain = list(design.flops("flop"))
    members = Counter(key for chain in chains for key in chain.flops)
    orphans = [key for key in flops if key not in members]
    shared = [key for key, times in members.items() if times > 1]
    traced = time.time() - started
    print(f"traced {len(flops)} scan flops, {sum(len(chain.flops) for chain in chains)} on {count} chains ({traced:.0f} s)")

    # Shift simulation
    longest = max(len(chain.flops) for chain in chains)
    cycles = longest + PATTERN_BITS
    binary = build(design, netlists, folder)
    built = time.time() - started
    inputs, outputs = simulate(binary, cycles, seed, folder)
    print(f"built and shifted {cycles} cycles at 40 ns with seed {seed} ({built - traced:.0f} s build)")

    expected = expected_clocks(top, count)
    failed = 0
    for chain in chains:
        clocks = " ".join(sorted(chain.clocks)) or "no clock"
        problems = []
        if chain.fault:
            problems.append(chain.fault)
        if chain.inversions % 2:
            problems.append(f"inverts, with an odd number ({chain.inversions}) of inverting stages")
        if len(chain.clocks) > 1:
            problems.append(f"mixes clocks {clocks}")
        elif chain.index in expected and chain.clocks and expected[chain.index] not in chain.clocks:
            problems.append(f"is on {clocks}, the flow's setting says {expected[chain.index]}")
        mismatch = compare(inputs, outputs, chain.index, None if chain.fault else len(chain.flops))
        if mismatch:
            problems.append(mismatch)
        failed += bool(problems)
        print(f"chain {chain.index:2d} ({chain_owner(top, chain.index)}, {clocks}): {len(chain.flops)} flops, "
              + ("; ".join(problems) + ": FAIL" if problems else f"pattern out after {len(chain.flops)} cycles: PASS"))

    for label, keys in (("scan flops on no chain", orphans), ("scan flops on more than one chain", shared),
                        ("flops without a scan input", plain)):
        if keys:
            failed += 1
            names = ", ".join(full_name(place, flop) for place, flop in keys[:5])
            print(f"{len(keys)} {label}: {names}{', ...' if len(keys) > 5 else ''}")
    print(f"{time.time() - started:.0f} s in all")
    return failed == 0


def self_test(tile, out, seed):
    """The bad tile has an inverter in the middle of chain 0 and chain 1 cut
    halfway, and must fail on both chains and on the flops cut off."""
    folder = Path(out) / "scan_shift_self_test"
    folder.mkdir(parents=True, exist_ok=True)
    bad = folder / "msdd_tile_bad.v"
    result = subprocess.run([sys.executable, str(BAD_CASE), str(tile), str(bad)], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        raise CheckError(f"cannot make the bad netlist: {result.stderr.strip()}")
    check = subprocess.run([sys.executable, str(Path(__file__).resolve()), str(bad), "--out", str(folder), "--seed", str(seed)],
                           capture_output=True, text=True)
    print(check.stdout, end="")
    lines = check.stdout.splitlines()
    inverted = any(re.match(r"chain  0 .*came out inverted after \d+ cycles: FAIL$", line) for line in lines)
    cut = any(re.match(r"chain  1 .*broken: .*: FAIL$", line) for line in lines)
    orphans = any(re.match(r"\d+ scan flops on no chain", line) for line in lines)
    verdict = lines[-1] if lines else ""
    if check.returncode != 0 and verdict == "SCAN SHIFT FAIL" and inverted and cut and orphans:
        print("self-test: the broken tile was rejected on both chains")
        return True
    print(f"self-test: expected chain 0 inverted, chain 1 broken and flops on no chain, got status {check.returncode} "
          f"(inverted {inverted}, broken {cut}, flops on no chain {orphans})")
    return False


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a gate-level netlist")
    parser.add_argument("netlists", nargs="*", help="the tile's netlist, or the top's netlist (or placed .odb) and the tile's")
    parser.add_argument("--out", default=str(DEFAULT_OUT), help="folder for generated files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true", help="check a tile netlist with two chains broken, and pass only if that fails")
    args = parser.parse_args()
    args.out = str(Path(args.out).resolve())

    if args.self_test:
        try:
            passed = self_test(args.netlists[0] if args.netlists else DEFAULT_TILE, args.out, args.seed)
        except CheckError as error:
            print(f"cannot run: {error}")
            passed = False
        print("SCAN SHIFT SELF-TEST PASS" if passed else "SCAN SHIFT SELF-TEST FAIL")
        return 0 if passed else 1

    try:
        if not args.netlists:
            raise CheckError("no netlist named")
        passed = run_check(args.netlists, args.out, args.seed)
    except CheckError as error:
        print(f"cannot run: {error}")
        passed = False
    except Exception:
        traceback.print_exc(file=sys.stdout)
        passed = False
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
