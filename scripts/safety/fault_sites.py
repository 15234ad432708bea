#!/usr/bin/env python3
# =============================================================================
# fault_sites.py  Stuck-at fault sites, samples and instrumented netlists
# =============================================================================

import argparse
import csv
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LEF_DIR = FLOW_HOME / "platforms" / "asap7" / "lef"
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_FLAVOURS = ["LVT", "RVT", "SLVT"]
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}

SEQUENTIAL = ("flop", "latch", "clock_gate", "macro")
CLOCK_PIN = "<clock>"
SCAN_PIN = "<scan>"
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
GENERATED_NAME = re.compile(r"^(_\d+_|(hold|input|output|place|rebuffer|split|clone|wire|load_slew|eco_hold_?)\d+)$")


class SiteError(Exception):
    pass


# =============================================================================
# Unit rules
# =============================================================================

# Hierarchy rules are tried in order on the instance name, and the first
# match wins. Clock-gate cells of the top go with the group they gate. A block
# pin rule of None marks a clock pin. Both reference faults are excited in
# normal work: the accumulator's low bit toggles on most beats, and the pair
# rank's data bit is 0 while no tile drains, so its QN is mostly 1.
#
# Logic cells that a functional ECO adds carry names but no hierarchy, so
# they go by clock domain: the domain of the registers and ports that they
# drive, or where they drive both, of those that drive them. One that reaches
# only scan pins from scan_en takes the rules of the other cells. The
# compare's own cells stay with the crossings by the driven-register rule.
LEVELS = {
    "tile": {
        "module": "mxu_tile",
        "clock_unit": "clock_gate",
        "hierarchy": [
            (r"(^|/)\w*_gate/icg$|^g_tap\[\d+\]\.tap_gate/icg$", "clock_gate"),
            (r"^g_lane\[\d+\]\.lane_unit/", "lane"),
            (r"^window_network/", "window"),
            (r"^(input_(line|weights|base|stride2|dilation2|first|last|valid)|"
             r"tap_(features|weights|first|last|valid))\b", "input_tap"),
            (r"^(drain_word|out_data|out_valid)\b", "drain"),
            (r"^scan_out_buffer_\d+$", "scan"),
        ],
        "ports": [(r"^scan_out$", "scan"), (r"^out_(data|valid)$", "drain")],
        "inputs": [(r"^in_\w+$", "input_tap"), (r"^drain_start$", "drain"), (r"^scan_(in|en)$", "scan")],
        "blocks": {},
        "reference": (r"^g_lane\[0\]\.lane_unit/accumulator\[0\]\$", "QN", 1),
    },
    "top": {
        "module": "ganymede_mxu",
        "clock_unit": "clock_tree",
        "hierarchy": [
            (r"^u_sequencer\.(port_\w+|core_rst_n)\b", "port_rank"),
            (r"^u_sequencer\.(tile_\w+|beat_index|rank_gate)\b", "rank_a"),
            (r"^u_sequencer\.(west|east)_\w+", "rank_b"),
            (r"^u_sequencer\.request_sync\.", "crossing"),
            (r"^u_sequencer\.", "sequencer"),
            (r"^u_result_merge\.", "result_merge"),
            (r"^u_checker\.g_buffer\[\d+\]\.(line_low|line_high|weight)\.", "sram_wrapper"),
            (r"^u_checker\.(inject_sync|report_sync|inject_acknowledge|report_\w+|\w+_gray)\b", "crossing"),
            (r"^u_checker\.(capture_\w+|capturing|sample_number|sample_lane|number_gate|"
             r"g_buffer\[\d+\]\.)", "capture"),
            (r"^u_checker\.", "spare_compare"),
            (r"^(u_fabric_reset_sync\.|fabric_reset_hold\b)", "crossing"),
            (r"^u_ahb_regs\.(core_reset_sync|event_sync|handshake_sync|g_event\[\d+\]\.last_sample)\b",
             "crossing"),
            (r"^u_ahb_regs\.", "control"),
            (r"^scan_out_buffer_\d+$", "scan"),
        ],
        "ports": [(r"^scan_out$", "scan"), (r"^res_(data|valid)$", "result_merge"),
                  (r"^(hrdata|hreadyout|hresp|fault)$", "control")],
        "inputs": [(r"^(feat|wgt)_\w+$", "port_rank"), (r"^h(sel|write|mastlock|ready|addr|trans|size|burst|prot|wdata)$",
                    "control"), (r"^hresetn$", "crossing"), (r"^scan_(in|en)$", "scan")],
        "blocks": {
            "mxu_tile": [(r"^clk$", None), (r"^scan_(in|en)$", "scan"), (r".", "rank_b")],
            "fakeram_256x128": [(r"^clk$", None), (r".", "sram_wrapper")],
            "fakeram7_256x32": [(r"^clk$", None), (r".", "sram_wrapper")],
        },
        "reference": (r"^u_result_merge\.g_pair\[0\]\.data_q\[0\]\$", "QN", 0),
        "eco": (r"^eco_\w+_cell$", {"hclk": "control", "clk": "spare_compare"}),
        "clocks": ["clk", "hclk"],
        "port_clocks": [(r"^(hrdata|hreadyout|hresp|fault)$", "hclk"), (r"^res_(data|valid)$", "clk"),
                        (r"^h\w+$", "hclk"), (r"^(feat|wgt)_\w+$|^rst_n$", "clk")],
    },
}

# Blocks that are a level of their own: their outputs are not sites here
HARD_BLOCKS = {"mxu_tile"}


def first_match(rules, name):
    for pattern, unit in rules:
        if re.search(pattern, name):
            return unit
    return None


# =============================================================================
# Liberty and LEF
# =============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.pins = {}
        self.widths = {}
        self.clock_pins = set()
        self.scan_pins = set()


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


LIB_TOKEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*\"?([^\";\n]*?)\"?\s*;|(\})")


def parse_cell(name, block, types):
    cell = Cell(name)
    stack = []
    group = None
    for match in LIB_TOKEN.finditer(block):
        if match.group(1):
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, argument))
            if kind in ("pin", "bus") and len(stack) == 2:
                group = argument
                cell.pins.setdefault(group, None)
            elif kind == "ff" and len(stack) == 2:
                cell.kind = "flop"
            elif kind == "latch" and len(stack) == 2 and cell.kind == "logic":
                cell.kind = "latch"
            elif kind == "memory" and len(stack) == 2:
                cell.kind = "macro"
        elif match.group(5):
            if not stack:
                break
            closed = stack.pop()
            if closed[0] in ("pin", "bus") and len(stack) == 1:
                group = None
        else:
            key, value = match.group(3), match.group(4).strip()
            depth = len(stack)
            if key == "clock_gating_integrated_cell" and depth == 1:
                cell.kind = "clock_gate"
            elif group is not None and depth == 2:
                if key == "direction":
                    cell.pins[group] = value
                elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                    cell.clock_pins.add(group)
                elif key == "clock_gate_test_pin" and value == "true":
                    cell.scan_pins.add(group)
                elif key == "bus_type":
                    if value not in types:
                        raise SiteError(f"Liberty cell {name}: bus type {value} not defined")
                    cell.widths[group] = types[value]
    # The kit's flops carry no test_cell group, so their scan pins are known by name
    if cell.kind in ("flop", "latch"):
        cell.scan_pins |= {pin for pin in cell.pins if pin in ("SI", "SE")}
    for pin, direction in cell.pins.items():
        if direction is None:
            raise SiteError(f"Liberty cell {name}: pin {pin} has no direction")
    cell.pins = {pin: direction for pin, direction in cell.pins.items() if direction != "internal"}
    return cell


def read_liberty(paths, needed):
    """Cells of the Liberty files that the netlist uses."""
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise SiteError(f"Liberty file {path} not found")
        text = read_text(path)
        types = {}
        for found in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
            fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+?)\s*;", found.group(2)))
            if "bit_from" in fields and "bit_to" in fields:
                types[found.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
        starts = [(m.start(), m.group(1)) for m in
                  re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name not in needed or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start:end], types)
    return cells


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+([^;]+);", text, re.M):
            classes[found.group(1)] = found.group(2).split()[-1]
    return classes


def default_liberty():
    files = []
    for vt in VT_FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                raise SiteError(f"no {group} {vt} Liberty under {LIBERTY_DIR}")
            files.append(found[0])
    return files + sorted(LIBERTY_DIR.glob("fakeram*.lib"))


def default_lef():
    return sorted(LEF_DIR.glob("asap7sc7p5t_28_*_1x_*.lef"))


def read_block_ports(path):
    """Port directions of every module in a Verilog file (RTL or netlist)."""
    blocks = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        ports = {}
        pieces = re.split(r"\b(input|output|inout)\b", found.group(2))
        for direction, declaration in zip(pieces[1::2], pieces[2::2]):
            declaration = re.sub(r"\[[^\]]*\]", " ", re.split(r"[;)]", declaration)[0])
            for name in re.findall(r"[A-Za-z_]\w*", declaration):
                if name not in ("logic", "wire", "reg", "signed", "var"):
                    ports[name] = direction
        blocks[found.group(1)] = ports
    if not blocks:
        raise SiteError(f"no module in block file {path}")
    return blocks


# =============================================================================
# Netlist
# =============================================================================

NET_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|([A-Za-z_][\w$]*)|"
                       r"(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([(){}\[\],;.:=#@<>!~&|^+*?-])|(.)", re.S)
PLAIN = re.compile(r"[A-Za-z_][\w$]*")


def verilog_name(text):
    """Verilog reference of a plain or escaped name."""
    return text if PLAIN.fullmatch(text) else f"\\{text} "


def display(key):
    if key is None:
        return ""
    return key.replace("\\", "").replace(" ", "")


class Instance:
    __slots__ = ("master", "name", "pins", "spans", "start", "close")

    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}
        self.start = start
        self.close = None


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.end = None


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = []
        for match in NET_TOKEN.finditer(text):
            kind = match.lastindex
            if kind is None:
                continue
            if kind == 5:
                self.fail(match.start(), f"unexpected character '{match.group(5)}'")
            value = match.group(kind)
            if kind == 1:
                value = "\\" + value[1:]
            self.tokens.append((kind, value, match.start(), match.end()))
        self.index = 0

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise SiteError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (0, "", len(self.text), len(self.text))

    def take(self, value=None):
        token = self.peek()
        if token[0] == 0:
            self.fail(token[2], "unexpected end of file")
        if value is not None and token[1] != value:
            self.fail(token[2], f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token[0] not in (1, 2):
            self.fail(token[2], f"expected a name, found '{token[1]}'")
        return token

    def number(self):
        token = self.take()
        if token[0] != 3 or "'" in token[1]:
            self.fail(token[2], f"expected a number, found '{token[1]}'")
        return int(token[1])

    # Expressions give their bits, most significant first
    def expression(self, module):
        kind, value, start, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                if self.peek()[0] == 3 and self.tokens[self.index + 1][1] == "{":
                    self.fail(start, "replication is not supported")
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == 3:
            self.take()
            return constant_bits(value, lambda message: self.fail(start, message))
        if kind in (1, 2):
            self.take()
            base, escaped = value, kind == 1
            if self.peek()[1] == "[":
                self.take()
                high = self.number()
                low = high
                if self.peek()[1] == ":":
                    self.take()
                    low = self.number()
                self.take("]")
                return [bit_key(base, escaped, bit) for bit in span(high, low)]
            if base in module.ranges and module.ranges[base] is not None:
                high, low = module.ranges[base]
                return [bit_key(base, escaped, bit) for bit in span(high, low)]
            return [bit_key(base, escaped, None)]
        self.fail(start, f"cannot read expression at '{value}'")

    def declaration(self, module, kind):
        self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        rng = None
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            rng = (high, low)
        while True:
            name = self.identifier()[1]
            module.ranges[name] = rng
            if kind in ("input", "output", "inout"):
                module.ports.append((kind, name, rng))
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                self.fail(token[2], f"expected ',' or ';', found '{token[1]}'")

    def instance(self, module):
        start = self.peek()[2]
        master = self.identifier()[1]
        if self.peek()[1] == "#":
            self.fail(self.peek()[2], f"parameterized instance of {master}")
        name = self.identifier()[1]
        instance = Instance(master, name.lstrip("\\"), start)
        self.take("(")
        if self.peek()[1] != ")":
            while True:
                dot = self.take(".")
                pin = self.identifier()[1]
                self.take("(")
                start = self.peek()[2]
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                end = self.take(")")[2]
                if pin in instance.pins:
                    self.fail(dot[2], f"pin {pin} of {instance.name} connected twice")
                instance.pins[pin] = bits
                instance.spans[pin] = (start, end)
                token = self.take()
                if token[1] == ")":
                    instance.close = token[2]
                    break
                if token[1] != ",":
                    self.fail(token[2], f"expected ',' or ')', found '{token[1]}'")
        else:
            instance.close = self.take(")")[2]
        self.take(";")
        module.instances.append(instance)

    def modules(self):
        modules = {}
        while self.peek()[0]:
            token = self.take()
            if token[1] != "module":
                self.fail(token[2], f"expected 'module', found '{token[1]}'")
            module = Module(self.identifier()[1].lstrip("\\"))
            if self.peek()[1] == "(":
                self.take()
                while self.take()[1] != ")":
                    pass
            self.take(";")
            while True:
                kind, value, start, _ = self.peek()
                if value == "endmodule" and kind == 2:
                    module.end = start
                    self.take()
                    break
                if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1") and kind == 2:
                    self.declaration(module, value)
                elif value == "assign" and kind == 2:
                    self.take()
                    while True:
                        lhs = self.expression(module)
                        self.take("=")
                        rhs = self.expression(module)
                        if len(lhs) != len(rhs):
                            self.fail(start, "assign of unequal widths")
                        module.assigns += list(zip(lhs, rhs))
                        if self.take()[1] == ";":
                            break
                elif kind in (1, 2) and self.tokens[self.index + 1][0] in (1, 2):
                    self.instance(module)
                else:
                    self.fail(start, f"cannot parse statement at '{value}'")
            modules[module.name] = module
        return modules


def span(high, low):
    return range(high, low - 1, -1) if high >= low else range(high, low + 1)


def bit_key(base, escaped, bit):
    if escaped:
        return f"{base} " if bit is None else f"{base} [{bit}]"
    return base if bit is None else f"{base}[{bit}]"


def constant_bits(text, fail):
    if "'" not in text:
        fail(f"unsized number {text} in a connection")
    width, value = text.split("'")
    value = value.lstrip("sS")
    radix, digits = value[0].lower(), value[1:].replace("_", "")
    if any(c in "xXzZ?" for c in digits):
        fail(f"unknown constant {text}")
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[radix])
    width = int(width) if width else 32
    return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def is_constant(key):
    return key.startswith("1'b")


def odb_to_verilog(path, work):
    """Verilog of a flow database, written by OpenROAD into the work folder."""
    if work is None:
        raise SiteError(f"{path} is a database, so --work is needed")
    if shutil.which("openroad") is None:
        raise SiteError("openroad is not on PATH")
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / f"{path.stem}.v"
    script = work / f"{path.stem}_verilog.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {netlist.resolve()}\n")
    try:
        result = subprocess.run(["openroad", "-threads", "1", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        raise SiteError("openroad timed out writing the netlist")
    if result.returncode != 0 or not netlist.is_file():
        raise SiteError(f"openroad wrote no netlist for {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return netlist


def read_netlist(path, module_name, work=None):
    """The named module of a flat gate netlist (.v or .odb through OpenROAD)."""
    path = Path(path)
    if not path.is_file():
        raise SiteError(f"netlist {path} not found")
    if path.suffix == ".odb":
        path = odb_to_verilog(path, work)
    text = path.read_text()
    modules = Parser(text, path).modules()
    if module_name not in modules:
        raise SiteError(f"{path}: no module {module_name}")
    inner = [name for name in modules if name != module_name]
    used = {instance.master for instance in modules[module_name].instances}
    if used & set(inner):
        raise SiteError(f"{path}: module {module_name} instantiates {sorted(used & set(inner))[0]} of the "
                        "same file, so the netlist is not flat")
    return modules[module_name], text


# =============================================================================
# Design graph
# =============================================================================

class Design:
    def __init__(self, level, module, text, cells, physical, blocks):
        self.level = level
        self.rules = LEVELS[level]
        self.module = module
        self.text = text
        self.cells = cells
        self.physical = Counter()
        self.hard_blocks = Counter()
        self.instances = []
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)
        self.outputs = {}

        self.port_unit = {}
        for direction, name, rng in module.ports:
            if direction != "output":
                continue
            unit = first_match(self.rules["ports"], name)
            if unit is None:
                raise SiteError(f"output port {name} has no unit rule")
            for bit in [bit_key(name, False, bit) for bit in span(*rng)] if rng else [name]:
                self.port_unit[bit] = unit

        self.input_unit = {}
        for direction, name, rng in module.ports:
            if direction != "input":
                continue
            unit = first_match(self.rules["inputs"], name)
            for bit in [bit_key(name, False, bit) for bit in span(*rng)] if rng else [name]:
                self.input_unit[bit] = unit

        driven = set()
        for instance in module.instances:
            master = instance.master
            if master in cells:
                directions = cells[master].pins
            elif master in blocks:
                directions = blocks[master]
            elif physical.get(master) in PHYSICAL_CLASSES:
                if any(instance.pins.values()):
                    raise SiteError(f"physical-only cell {instance.name} ({master}) has connections")
                self.physical[master] += 1
                continue
            else:
                raise SiteError(f"unknown cell master {master} of {instance.name}")
            number = len(self.instances)
            self.instances.append(instance)
            outputs = []
            for pin, bits in instance.pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise SiteError(f"{instance.name}: pin {pin} of {master} has no known direction")
                if direction not in ("input", "output"):
                    raise SiteError(f"{instance.name}: pin {pin} of {master} is {direction}")
                if direction == "input":
                    for position, bit in enumerate(bits):
                        if not is_constant(bit):
                            self.loads[bit].append((number, pin, position))
            if master in HARD_BLOCKS:
                self.hard_blocks[master] += 1
            for pin in sorted(p for p, d in directions.items() if d == "output"):
                bits = instance.pins.get(pin) or None
                width = self.pin_width(master, pin)
                if master in blocks:
                    bits = bits or [None]
                elif bits is None:
                    bits = [None] * width
                elif len(bits) != width:
                    raise SiteError(f"{instance.name}: pin {pin} has {len(bits)} bits, {master} has {width}")
                for position, bit in enumerate(bits):
                    if bit is not None and (is_constant(bit) or bit in driven):
                        raise SiteError(f"{instance.name}: output {pin} drives a constant or a driven net {bit}")
                    driven.add(bit)
                    outputs.append((pin, position, bit))
            self.outputs[number] = outputs
        for lhs, rhs in module.assigns:
            if not is_constant(rhs):
                self.aliases[rhs].append(lhs)

        self.drivers = {bit: number for number, outputs in self.outputs.items()
                        for _, _, bit in outputs if bit is not None}
        for lhs, rhs in module.assigns:
            if rhs in self.drivers:
                self.drivers.setdefault(lhs, self.drivers[rhs])
        self.unit = {}
        self.method = {}
        self.clock_tree = set()
        self.endpoint_memo = {}
        self.clock_memo = {}
        self.source_memo = {}

    def pin_width(self, master, pin):
        cell = self.cells.get(master)
        if cell is not None and pin in cell.widths:
            high, low = cell.widths[pin]
            return abs(high - low) + 1
        return 1

    def pin_label(self, master, pin, position):
        cell = self.cells.get(master)
        if cell is not None and pin in cell.widths:
            high, low = cell.widths[pin]
            return f"{pin}[{list(span(high, low))[position]}]"
        return pin

    def kind(self, number):
        master = self.instances[number].master
        if master in self.cells:
            return self.cells[master].kind
        return "macro"

    # Endpoints reached forward from a net through combinational cells
    def endpoints(self, net):
        if net in self.endpoint_memo:
            return self.endpoint_memo[net]
        stack = [(net, iter(self.next_hops(net)))]
        pending = {net}
        partial = {net: set()}
        while stack:
            current, hops = stack[-1]
            advanced = False
            for hop in hops:
                if hop[0] == "end":
                    partial[current].add(hop[1])
                    continue
                following = hop[1]
                if following in self.endpoint_memo:
                    partial[current] |= self.endpoint_memo[following]
                elif following in pending:
                    continue
                else:
                    pending.add(following)
                    partial[following] = set()
                    stack.append((following, iter(self.next_hops(following))))
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            done = frozenset(partial.pop(current))
            pending.discard(current)
            self.endpoint_memo[current] = done
            if stack:
                partial[stack[-1][0]] |= done
        return self.endpoint_memo[net]

    def next_hops(self, net):
        hops = []
        if net in self.port_unit:
            hops.append(("end", ("port", net)))
        for alias in self.aliases.get(net, ()):
            hops.append(("net", alias))
        for number, pin, position in self.loads.get(net, ()):
            if self.kind(number) in SEQUENTIAL:
                hops.append(("end", (number, pin, position)))
            else:
                for _, _, bit in self.outputs[number]:
                    if bit is not None:
                        hops.append(("net", bit))
        return hops

    def endpoint_unit(self, endpoint, visiting):
        if endpoint[0] == "port":
            return self.port_unit[endpoint[1]]
        number, pin, _ = endpoint
        master = self.instances[number].master
        if master in self.rules["blocks"]:
            unit = first_match(self.rules["blocks"][master], pin)
            return {None: CLOCK_PIN, "scan": SCAN_PIN}.get(unit, unit)
        cell = self.cells.get(master)
        if cell is not None:
            if pin in cell.clock_pins:
                return CLOCK_PIN
            if pin in cell.scan_pins:
                return SCAN_PIN
        return self.sequential_unit(number, visiting)

    def sequential_unit(self, number, visiting):
        if number in self.unit:
            return self.unit[number]
        if number in visiting:
            return None
        visiting = visiting | {number}
        unit, method = self.hierarchy_unit(number)
        if unit is None:
            unit, _ = self.driven_unit([bit for _, _, bit in self.outputs[number] if bit is not None], visiting)
            method = "driven register"
        if unit is not None:
            self.unit[number] = unit
            self.method[number] = method
        return unit

    def hierarchy_unit(self, number):
        name = self.instances[number].name
        unit = first_match(self.rules["hierarchy"], name)
        if unit is not None:
            return unit, "hierarchy"
        if self.kind(number) in SEQUENTIAL and not GENERATED_NAME.match(name):
            raise SiteError(f"register or macro {name} matches no unit rule of the {self.level}")
        return None, None

    def driven_unit(self, nets, visiting):
        """Majority unit of the endpoints and whether only clock or scan pins were reached."""
        endpoints = set()
        for net in nets:
            endpoints |= self.endpoints(net)
        votes = Counter()
        for endpoint in endpoints:
            unit = self.endpoint_unit(endpoint, visiting)
            if unit is not None:
                votes[unit] += 1
        functional = Counter({unit: count for unit, count in votes.items() if unit not in (CLOCK_PIN, SCAN_PIN)})
        if functional:
            best = max(functional.values())
            return sorted(unit for unit, count in functional.items() if count == best)[0], False
        if SCAN_PIN in votes:
            return "scan", True
        if CLOCK_PIN in votes:
            return self.rules["clock_unit"], True
        return None, False

    def assign_units(self):
        for number, instance in enumerate(self.instances):
            if instance.master not in HARD_BLOCKS:
                self.resolve(number)

    def resolve(self, number):
        """Unit of one cell: clock or scan only, then hierarchy, then driven register."""
        if number in self.unit:
            return self.unit[number]
        instance = self.instances[number]
        if self.kind(number) in SEQUENTIAL:
            if self.sequential_unit(number, frozenset()) is None:
                raise SiteError(f"{instance.name} reaches no register, port or macro")
            return self.unit[number]
        domain = self.eco_domain(number) if "eco" in self.rules and re.search(self.rules["eco"][0], instance.name) \
            else None
        if domain is not None:
            self.unit[number] = self.rules["eco"][1][domain]
            self.method[number] = "clock domain"
            return self.unit[number]
        nets = [bit for _, _, bit in self.outputs[number] if bit is not None]
        unit, structural = self.driven_unit(nets, frozenset())
        hierarchy, _ = self.hierarchy_unit(number)
        source = None if structural or hierarchy is not None or unit is None else self.source_unit(number)
        if hierarchy is not None and not structural:
            unit, method = hierarchy, "hierarchy"
        elif source is not None:
            unit, method = source, "source"
        elif unit is not None:
            method = "driven register"
        else:
            unit, method = self.loaded_unit(number), "input net"
            structural = number in self.clock_tree or unit == self.rules["clock_unit"]
        if structural and unit == self.rules["clock_unit"]:
            self.clock_tree.add(number)
        self.unit[number], self.method[number] = unit, method
        return unit

    # =========================================================================
    # Clock domains of ECO cells
    # =========================================================================

    def eco_domain(self, number):
        nets = [bit for _, _, bit in self.outputs[number] if bit is not None]
        domains = set()
        for net in nets:
            for endpoint in self.endpoints(net):
                domains |= self.endpoint_domains(endpoint)
        if len(domains) != 1:
            domains = set()
            for bit in self.input_bits(number):
                domains |= self.source_domains(bit)
        if len(domains) > 1:
            raise SiteError(f"ECO cell {self.instances[number].name} has no single clock domain "
                            f"({', '.join(sorted(domains))})")
        return domains.pop() if domains else None

    def input_bits(self, number):
        instance = self.instances[number]
        directions = self.cells[instance.master].pins if instance.master in self.cells else {}
        return [bit for pin, bits in sorted(instance.pins.items()) if directions.get(pin) == "input"
                for bit in bits if not is_constant(bit)]

    def port_domain(self, name):
        base = re.sub(r"\[\d+\]$", "", name)
        return first_match(self.rules["port_clocks"], base)

    def register_domains(self, number):
        """Clock ports that reach the clock pins of one register, macro or block."""
        instance = self.instances[number]
        master = instance.master
        if master in self.rules["blocks"]:
            pins = [pin for pin in instance.pins if first_match(self.rules["blocks"][master], pin) is None]
        else:
            pins = sorted(self.cells[master].clock_pins)
        domains = set()
        for pin in pins:
            for bit in instance.pins.get(pin) or []:
                if not is_constant(bit):
                    domains |= self.clock_domains(bit)
        return domains

    def clock_domains(self, net):
        if net in self.clock_memo:
            return self.clock_memo[net]
        self.clock_memo[net] = frozenset()
        if net in self.rules["clocks"]:
            found = frozenset([net])
        else:
            driver = self.drivers.get(net)
            found = set()
            if driver is not None and self.instances[driver].master not in HARD_BLOCKS:
                cell = self.cells.get(self.instances[driver].master)
                if cell is not None and cell.clock_pins:
                    bits = [bit for pin in sorted(cell.clock_pins)
                            for bit in self.instances[driver].pins.get(pin) or [] if not is_constant(bit)]
                else:
                    bits = self.input_bits(driver)
                for bit in bits:
                    found |= self.clock_domains(bit)
            found = frozenset(found)
        self.clock_memo[net] = found
        return found

    def endpoint_domains(self, endpoint):
        if endpoint[0] == "port":
            domain = self.port_domain(endpoint[1])
            return {domain} if domain else set()
        number, pin, _ = endpoint
        master = self.instances[number].master
        cell = self.cells.get(master)
        if cell is not None and (pin in cell.clock_pins or pin in cell.scan_pins):
            return set()
        if master in self.rules["blocks"] and first_match(self.rules["blocks"][master], pin) in (None, "scan"):
            return set()
        return set(self.register_domains(number))

    def source_domains(self, net):
        """Clock domains of the registers and input ports behind a net."""
        if net in self.source_memo:
            return self.source_memo[net]
        self.source_memo[net] = frozenset()
        found = set()
        if net in self.input_unit:
            domain = self.port_domain(net)
            found = {domain} if domain else set()
        else:
            driver = self.drivers.get(net)
            if driver is not None:
                if self.kind(driver) in SEQUENTIAL:
                    found = set(self.register_domains(driver))
                else:
                    for bit in self.input_bits(driver):
                        found |= self.source_domains(bit)
        self.source_memo[net] = frozenset(found)
        return self.source_memo[net]

    def source_unit(self, number):
        """Unit of the net that a repeater drives: that of the cell or port behind its chain."""
        current = number
        seen = set()
        while REPEATER.match(self.instances[current].master) and current not in seen:
            seen.add(current)
            inputs = [bit for pin, bits in self.instances[current].pins.items()
                      if self.cells[self.instances[current].master].pins.get(pin) == "input"
                      for bit in bits if not is_constant(bit)]
            if len(inputs) != 1:
                return None
            net = inputs[0]
            if net in self.input_unit:
                return self.input_unit[net]
            driver = self.drivers.get(net)
            if driver is None:
                return None
            current = driver
        if current == number or current in seen:
            return None
        master = self.instances[current].master
        if master in HARD_BLOCKS:
            return None
        if master in self.rules["blocks"]:
            return "sram_wrapper" if self.level == "top" else None
        return self.resolve(current)

    def loaded_unit(self, number):
        """Unit of a cell whose output drives nothing: that of its input's driver."""
        instance = self.instances[number]
        for pin, bits in sorted(instance.pins.items()):
            for bit in bits:
                driver = self.drivers.get(bit)
                if driver is not None and driver != number and \
                        self.instances[driver].master not in HARD_BLOCKS:
                    return self.resolve(driver)
        raise SiteError(f"{instance.name} has neither loads nor a driven input")

    def sites(self):
        rows = []
        for number, instance in enumerate(self.instances):
            if instance.master in HARD_BLOCKS:
                continue
            for pin, position, bit in self.outputs[number]:
                rows.append({"level": self.level, "unit": self.unit[number], "method": self.method[number],
                             "cell": instance.name, "master": instance.master,
                             "pin": self.pin_label(instance.master, pin, position), "net": display(bit)})
        return rows


def load_design(level, netlist, liberty, lef, block_files, work=None):
    module, text = read_netlist(netlist, LEVELS[level]["module"], work)
    masters = {instance.master for instance in module.instances}
    blocks = {}
    for path in block_files:
        blocks.update(read_block_ports(path))
    cells = read_liberty(liberty, masters - set(blocks))
    missing = masters - set(cells) - set(blocks)
    physical = read_lef_classes(lef) if missing else {}
    for master in sorted(missing):
        if physical.get(master) not in PHYSICAL_CLASSES:
            raise SiteError(f"unknown cell master {master}: not in Liberty, blocks or physical-only LEF")
    for master in blocks:
        if master in masters and master not in LEVELS[level]["blocks"]:
            raise SiteError(f"block {master} has no pin rules at the {level}")
    design = Design(level, module, text, cells, physical, blocks)
    design.assign_units()
    return design


# =============================================================================
# Tables
# =============================================================================

SITE_FIELDS = ["level", "unit", "method", "cell", "master", "pin", "net"]
SAMPLE_FIELDS = ["id", "level", "unit", "cell", "master", "pin", "net", "stuck"]
POPULATION_FIELDS = ["level", "unit", "cells", "sites"]


def write_csv(path, fields, rows):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({field: row[field] for field in fields})


def read_csv(path, fields):
    path = Path(path)
    if not path.is_file():
        raise SiteError(f"{path} not found")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != fields:
            raise SiteError(f"{path}: header {reader.fieldnames} is not {fields}")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if None in row or any(value is None for value in row.values()):
            raise SiteError(f"{path}:{number}: wrong number of fields")
    return rows


def population(rows):
    cells = defaultdict(set)
    sites = Counter()
    for row in rows:
        cells[row["unit"]].add(row["cell"])
        sites[row["unit"]] += 2
    level = rows[0]["level"] if rows else ""
    return [{"level": level, "unit": unit, "cells": len(cells[unit]), "sites": sites[unit]}
            for unit in sorted(sites)]


# =============================================================================
# Sample
# =============================================================================

def draw_sample(level, rows, plan, earlier=None):
    """Stratified sample of a plan. With an earlier sample and the cells of
    its netlist, that sample's faults are carried over with their ids."""
    if level not in plan.get("levels", {}):
        raise SiteError(f"plan has no level {level}")
    if "seed" not in plan:
        raise SiteError("plan has no seed")
    counts = plan["levels"][level]
    by_unit = defaultdict(list)
    for row in rows:
        by_unit[row["unit"]].append(row)
    missing = sorted(set(by_unit) - set(counts))
    if missing:
        raise SiteError(f"plan for the {level} has no count for unit {missing[0]}")
    extra = sorted(set(counts) - set(by_unit))
    if extra:
        raise SiteError(f"plan for the {level} names unit {extra[0]}, which has no sites")

    pattern, pin, stuck = LEVELS[level]["reference"]
    reference = sorted((row for row in rows if re.search(pattern, row["cell"]) and row["pin"] == pin),
                       key=lambda row: row["cell"])
    if not reference:
        raise SiteError(f"no reference site {pattern} {pin} in the {level} netlist")
    sample = [dict(reference[0], unit="reference", stuck=stuck)]

    for unit in sorted(counts):
        sites = sorted(((row["cell"], row["pin"], value) for row in by_unit[unit] for value in (0, 1)))
        count = counts[unit]
        if count == "all":
            count = len(sites)
        if not isinstance(count, int) or count < 0:
            raise SiteError(f"plan count for {level} {unit} is not a whole number or \"all\"")
        lookup = {(row["cell"], row["pin"]): row for row in by_unit[unit]}
        if earlier is None:
            if count > len(sites):
                raise SiteError(f"plan asks {count} faults of {level} {unit}, which has {len(sites)} sites")
            chosen = random.Random(f"{plan['seed']}/{level}/{unit}").sample(range(len(sites)), count)
            picked = [(sites[index], None) for index in sorted(chosen)]
        else:
            picked = carry_unit(level, unit, sites, counts[unit], plan["seed"], earlier)
        for (cell, pin, value), identifier in picked:
            sample.append(dict(lookup[(cell, pin)], stuck=value, id=identifier))

    if earlier is None:
        for number, row in enumerate(sample, 1):
            row["id"] = number
    else:
        first = earlier["sample"][0]
        same = (first["unit"] == "reference" and first["cell"] == sample[0]["cell"] and
                first["pin"] == sample[0]["pin"] and int(first["stuck"]) == sample[0]["stuck"])
        sample[0]["id"] = int(first["id"]) if same else None
        following = max(int(row["id"]) for row in earlier["sample"]) + 1
        for row in sample:
            if row["id"] is None:
                row["id"] = following
                following += 1
        sample.sort(key=lambda row: row["id"])
        if sample[0]["id"] != 1 or sample[0]["unit"] != "reference":
            raise SiteError("the earlier sample's fault 1 is not this netlist's reference fault")
    for row in sample:
        row["level"] = level
    return sample


def carry_unit(level, unit, sites, count, seed, earlier):
    """Sites of one unit with the earlier fault id of each carried one.
    Earlier faults whose site is still in the unit keep their ids, lost ones
    are replaced from the released sites not sampled before, and sites of
    new cells are drawn at the unit's own rate, so that the unit's sample
    stays uniform over its sites. A unit taken whole takes them all."""
    carried = {(row["cell"], row["pin"], int(row["stuck"])): int(row["id"])
               for row in earlier["sample"] if row["unit"] == unit}
    released = [site for site in sites if site[0] in earlier["cells"]]
    new = [site for site in sites if site[0] not in earlier["cells"]]
    kept = [site for site in released if site in carried]
    summary = earlier["summary"].setdefault(unit, {})
    summary.update(earlier=len(carried), kept=len(kept), lost=len(carried) - len(kept), new_sites=len(new))
    if count == "all":
        summary.update(replaced=0, new=len(new))
        return [(site, carried.get(site)) for site in sites]

    if count > len(released):
        raise SiteError(f"plan asks {count} faults of {level} {unit}, which has {len(released)} released sites")
    if len(kept) > count:
        raise SiteError(f"{len(kept)} earlier faults of {level} {unit} are carried, more than the plan's {count}")
    pool = [site for site in released if site not in carried]
    refill = random.Random(f"{seed}/{level}/{unit}/replace").sample(range(len(pool)), count - len(kept))
    rate = round(count * len(new) / len(released)) if released else len(new)
    added = random.Random(f"{seed}/{level}/{unit}/new").sample(range(len(new)), rate)
    summary.update(replaced=len(refill), new=len(added))
    picked = [(site, carried[site]) for site in kept]
    picked += [(pool[index], None) for index in sorted(refill)]
    picked += [(new[index], None) for index in sorted(added)]
    return picked


def read_earlier(sample_path, sites_path, level):
    """Earlier sample of a level and the cells of the netlist that it was drawn from."""
    sample = [row for row in read_csv(sample_path, SAMPLE_FIELDS) if row["level"] == level]
    if not sample:
        raise SiteError(f"{sample_path} holds no {level} faults")
    sample.sort(key=lambda row: int(row["id"]))
    cells = {row["cell"] for row in read_csv(sites_path, SITE_FIELDS) if row["level"] == level}
    missing = sorted({row["cell"] for row in sample} - cells)
    if missing:
        raise SiteError(f"{sample_path}: cell {missing[0]} is not in {sites_path}")
    return {"sample": sample, "cells": cells, "summary": {}}


# =============================================================================
# Instrumentation
# =============================================================================

def instrument(design, sample):
    """Netlist text with every sampled pin behind a run-time stuck-at select."""
    level = design.level
    by_name = {instance.name: number for number, instance in enumerate(design.instances)}
    faults = defaultdict(list)
    for row in sample:
        if row["level"] != level:
            raise SiteError(f"fault {row['id']} is of level {row['level']}, not {level}")
        number = by_name.get(row["cell"])
        if number is None or design.instances[number].master != row["master"]:
            raise SiteError(f"fault {row['id']}: no cell {row['cell']} of {row['master']} in the netlist")
        match = [(pin, position, bit) for pin, position, bit in design.outputs[number]
                 if design.pin_label(row["master"], pin, position) == row["pin"]]
        if len(match) != 1 or display(match[0][2]) != row["net"]:
            raise SiteError(f"fault {row['id']}: pin {row['pin']} of {row['cell']} does not drive {row['net']}")
        if row["stuck"] not in ("0", "1", 0, 1):
            raise SiteError(f"fault {row['id']}: stuck value {row['stuck']} is not 0 or 1")
        faults[(number, match[0][0], match[0][1])].append((int(row["id"]), int(row["stuck"]), match[0][2]))

    taken = set(design.loads) | set(design.aliases) | set(design.module.ranges)
    replacements = {}
    wires = []
    selects = []
    excited = []
    for (number, pin, position), entries in sorted(faults.items(), key=lambda item: min(e[0] for e in item[1])):
        instance = design.instances[number]
        net = entries[0][2]
        if net is None:
            net = verilog_name(f"safety_open.{instance.name}.{design.pin_label(instance.master, pin, position)}")
            wires.append(net)
        good = verilog_name(display(net) + "_good")
        suffix = 1
        while good in taken:
            good = verilog_name(f"{display(net)}_good{suffix}")
            suffix += 1
        taken.add(good)
        wires.append(good)
        bits = replacements.setdefault((number, pin), list(instance.pins.get(pin) or [None] *
                                                             design.pin_width(instance.master, pin)))
        bits[position] = good
        chain = good
        for identifier, stuck, _ in sorted(entries, reverse=True):
            chain = f"(safety_fault == 32'd{identifier}) ? 1'b{stuck} : {chain}"
            excited.append((identifier, good, stuck))
        selects.append(f" assign {net} = {chain};")

    # New wires are declared ahead of the first instance, which uses them
    text = design.text
    first = design.module.instances[0].start if design.module.instances else design.module.end
    edits = [(first, first, "\n ".join(f"wire {wire};" for wire in wires) + "\n\n ")]
    for (number, pin), bits in replacements.items():
        instance = design.instances[number]
        if any(bit is None for bit in bits):
            raise SiteError(f"{instance.name}: pin {pin} is partly unconnected")
        expression = bits[0] if len(bits) == 1 else "{" + ", ".join(bits) + "}"
        if pin in instance.spans:
            start, end = instance.spans[pin]
            edits.append((start, end, expression))
        else:
            separator = ",\n    " if instance.pins else ""
            edits.append((instance.close, instance.close, f"{separator}.{pin}({expression})"))
    edits.append((design.module.end, design.module.end, block_text(level, selects, excited)))
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        if start < position:
            raise SiteError("two edits of the netlist overlap")
        pieces += [text[position:start], replacement]
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def block_text(level, selects, excited):
    lines = ["", " // " + "=" * 75, " // Fault selection", " // " + "=" * 75, ""]
    if level == "tile":
        lines += [
            " int safety_tile_index = -1;",
            "",
            " // The index is the number inside u_tile[...] of the instance path.",
            " initial begin",
            "  string path;",
            "  string digits;",
            "  path = $sformatf(\"%m\");",
            "  for (int i = 0; i + 7 <= path.len(); i++)",
            "   if (path.substr(i, i + 6) == \"u_tile[\") begin",
            "    digits = path.substr(i + 7, path.len() - 1);",
            "    safety_tile_index = digits.atoi();",
            "   end",
            " end",
            "",
            " wire [31:0] safety_fault = (safety_fault_pkg::fault_tile == safety_tile_index) ?",
            "                            safety_fault_pkg::fault_id : 32'd0;",
        ]
    else:
        lines += [" wire [31:0] safety_fault = safety_fault_pkg::fault_id;"]
    lines += [""] + selects + [""]
    lines += [" logic safety_excited;", "", " always_comb begin", "  case (safety_fault)"]
    for identifier, good, stuck in sorted(excited):
        lines.append(f"   32'd{identifier}: safety_excited = {good} != 1'b{stuck};")
    lines += ["   default: safety_excited = 1'b0;", "  endcase", " end", "", ""]
    return "\n".join(lines)


# =============================================================================
# Commands
# =============================================================================

def common_inputs(args):
    liberty = args.liberty or default_liberty()
    lef = args.lef or default_lef()
    if not args.block:
        args.block = default_blocks(args.level)
    return liberty, lef


def default_blocks(level):
    return [ROOT / "rtl" / "mxu_tile.sv"] if level == "top" else []


def command_sites(args):
    start = time.monotonic()
    liberty, lef = common_inputs(args)
    design = load_design(args.level, args.netlist, liberty, lef, args.block, args.work)
    rows = design.sites()
    rows.sort(key=lambda row: (row["unit"], row["cell"], row["pin"]))
    write_csv(args.sites, SITE_FIELDS, rows)
    table = population(rows)
    write_csv(args.population, POPULATION_FIELDS, table)

    print(f"{'unit':16s} {'cells':>8s} {'sites':>8s}")
    for row in table:
        print(f"{row['unit']:16s} {row['cells']:8d} {row['sites']:8d}")
    print(f"{'total':16s} {sum(r['cells'] for r in table):8d} {sum(r['sites'] for r in table):8d}")
    methods = Counter(row["method"] for row in rows)
    for method, count in sorted(methods.items()):
        print(f"method {method:16s} {count:8d} output pins")
    print(f"physical-only cells skipped {sum(design.physical.values())}"
          + "".join(f", {master} {count}" for master, count in sorted(design.physical.items())))
    for master, count in sorted(design.hard_blocks.items()):
        print(f"hard block {master} {count} instances, outputs counted at their own level")
    print(f"SITES {args.level}: {len(rows)} output pins, {2 * len(rows)} sites, "
          f"{time.monotonic() - start:.1f} s")


def command_sample(args):
    rows = read_csv(args.sites, SITE_FIELDS)
    plan = json.loads(Path(args.plan).read_text())
    if bool(args.carry) != bool(args.carry_sites):
        raise SiteError("--carry and --carry-sites go together")
    earlier = read_earlier(args.carry, args.carry_sites, args.level) if args.carry else None
    sample = draw_sample(args.level, [row for row in rows if row["level"] == args.level], plan, earlier)
    write_csv(args.out, SAMPLE_FIELDS, sample)
    counts = Counter(row["unit"] for row in sample)
    if earlier is None:
        for unit, count in sorted(counts.items()):
            print(f"{unit:16s} {count:6d}")
    else:
        names = ["earlier", "kept", "lost", "replaced", "new_sites", "new"]
        print(f"{'unit':16s} {'faults':>6s} " + " ".join(f"{name:>9s}" for name in names))
        for unit, count in sorted(counts.items()):
            summary = earlier["summary"].get(unit, {})
            print(f"{unit:16s} {count:6d} " + " ".join(f"{summary.get(name, ''):>9}" for name in names))
        carried = sum(summary["kept"] for summary in earlier["summary"].values()) + 1
        print(f"carried from {args.carry}: {carried} of {len(earlier['sample'])} faults with their ids")
    print(f"SAMPLE {args.level}: {len(sample)} faults, seed {plan['seed']}")


def command_instrument(args):
    start = time.monotonic()
    liberty, lef = common_inputs(args)
    design = load_design(args.level, args.netlist, liberty, lef, args.block, args.work)
    sample = read_csv(args.sample, SAMPLE_FIELDS)
    if not sample:
        raise SiteError(f"{args.sample} holds no faults")
    text = instrument(design, sample)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"INSTRUMENT {args.level}: {len(sample)} faults on "
          f"{len({(r['cell'], r['pin']) for r in sample})} pins, {time.monotonic() - start:.1f} s")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Stuck-at fault sites of a gate netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    def design_options(command):
        command.add_argument("--level", choices=sorted(LEVELS), required=True)
        command.add_argument("--netlist", type=Path, required=True)
        command.add_argument("--liberty", type=Path, action="append", help="default: ASAP7 SS and fakeram")
        command.add_argument("--lef", type=Path, action="append", help="default: ASAP7 standard cell LEF")
        command.add_argument("--block", type=Path, action="append", default=[],
                             help="Verilog file giving the port directions of a block "
                                  "(top default: rtl/mxu_tile.sv)")
        command.add_argument("--work", type=Path, help="folder for the netlist of a .odb database")

    sites = commands.add_parser("sites", help="list every cell output pin with its unit")
    design_options(sites)
    sites.add_argument("--sites", type=Path, required=True)
    sites.add_argument("--population", type=Path, required=True)

    sample = commands.add_parser("sample", help="draw a stratified sample from a plan")
    sample.add_argument("--level", choices=sorted(LEVELS), required=True)
    sample.add_argument("--sites", type=Path, required=True)
    sample.add_argument("--plan", type=Path, required=True)
    sample.add_argument("--out", type=Path, required=True)
    sample.add_argument("--carry", type=Path, help="earlier sample whose faults keep their ids")
    sample.add_argument("--carry-sites", type=Path, help="site table from which the earlier sample was drawn")

    instrumented = commands.add_parser("instrument", help="write the netlist with the sample's selects")
    design_options(instrumented)
    instrumented.add_argument("--sample", type=Path, required=True)
    instrumented.add_argument("--out", type=Path, required=True)

    args = parser.parse_args(argv)
    try:
        {"sites": command_sites, "sample": command_sample, "instrument": command_instrument}[args.command](args)
    except (SiteError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAULT SITES FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
