#!/usr/bin/env python3
import argparse
import gzip
import itertools
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

UNITS = ["lane 0", "lane 1", "lane 2", "lane 3", "lane 4", "loader", "dispatcher", "packer", "ring", "other"]
POWER_CLASSES = [
    "clock tree buffers",
    "SRAM clock cells",
    "clock gates",
    "registers",
    "hold buffers",
    "repair buffers",
    "scan enable tree",
    "port buffers",
    "enable muxes",
    "enable feedback inverters",
    "arithmetic",
    "other combinational",
    "spare cells",
]


# LIBERTY

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class LibCell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.direction = {}
        self.function = {}
        self.state = None
        self.inverse_state = None
        self.next_state = None
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_re = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    value_re = re.compile(r'^\s*(area|direction|function|next_state)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
    ff_re = re.compile(r'^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?')
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = LibCell(match.group(1))
                    cells[cell.name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = ff_re.match(line)
                if match:
                    cell.state = match.group(2)
                    cell.inverse_state = match.group(3)
                    pin = None
                    continue
                if "clock_gating_integrated_cell" in line:
                    cell.clock_gate = True
                    continue
                match = value_re.match(line)
                if not match:
                    continue
                key, value = match.groups()
                if key == "area":
                    cell.area = float(value)
                elif key == "next_state":
                    cell.next_state = value
                elif pin is not None and key == "direction":
                    cell.direction[pin] = value.strip()
                elif pin is not None and key == "function":
                    cell.function[pin] = value.strip()
    return cells


# BOOLEAN FUNCTIONS

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} or {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} != {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} and {parse_not()})"
        return left

    def parse_not():
        token = take()
        if token == "!":
            return f"(not {parse_not()})"
        if token == "(":
            inner = parse_or()
            take()
            return inner
        if token in ("0", "1"):
            return "True" if token == "1" else "False"
        return f"v[{token!r}]"

    expression = parse_or()
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    return eval(f"lambda v: bool({expression})"), names


# NETLIST

def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


def split_connection(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [unescape(part) for part in text[1:-1].split(",")]
    return [unescape(text)] if text else []


def read_netlist(path, libs):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    ports = {}
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement == "endmodule":
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            direction, _, high, low, names = match.groups()
            for name in names.split(","):
                name = unescape(name)
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if head == "wire":
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((unescape(left), unescape(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(", body):
            depth = 1
            index = pin_match.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(body[index], 0)
                index += 1
            nets = split_connection(body[pin_match.end():index - 1])
            pin = pin_match.group(1)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        instances[unescape(name)] = (cell, pins)
    return instances, ports, assigns


def pin_direction(lib, pin):
    if lib is None:
        return None
    return lib.direction.get(pin, lib.direction.get(pin.split("[")[0]))


# INPUTS

def read_activity(path):
    activity = {}
    key_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = key_re.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_power(path):
    power = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (float(internal), float(switching), float(leakage), float(total))
    return power


def read_signoff_groups(path):
    groups = defaultdict(set)
    for line in open(path):
        if line.startswith("GROUP "):
            _, group, name = line.split(None, 2)
            groups[name.strip()].add(group)
    return groups


# OUTPUT

def write_table(handle, title, header, rows):
    handle.write(f"\n{title}\n")
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    for index, row in enumerate(cells):
        handle.write("  ".join(value.ljust(widths[column]) if column == 0 else value.rjust(widths[column])
                               for column, value in enumerate(row)).rstrip() + "\n")
        if index == 0:
            handle.write("  ".join("-" * width for width in widths) + "\n")


def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default=os.environ.get("POWER_SIGNOFF", "build/signoff/fxe_eco2"))
    parser.add_argument("--netlist", default=os.environ.get("POWER_NETLIST", "build/eco2/pnr/final.v"))
    parser.add_argument("--out", default=os.environ.get("POWER_REPORTS", "build/reports/eco2_analysis"))
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--min-flops", type=int, default=50)
    parser.add_argument("--max-duty", type=float, default=0.10)
    args = parser.parse_args()

    power_script = open(os.path.join(args.signoff, "power", "power.tcl")).read()
    lib_list = re.search(r"set ::so::libs \[list (.*?)\]\n", power_script).group(1)
    libs = read_liberty(re.findall(r'"([^"]+)"', lib_list))
    instances, ports, assigns = read_netlist(args.netlist, libs)
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    power = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
    signoff_groups = read_signoff_groups(os.path.join(args.signoff, "power", "clocks.log"))
    os.makedirs(args.out, exist_ok=True)
    problems = []

    # CONNECTIVITY
    driver = {}
    loads = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            driver[name] = ("PORT", name)
        else:
            loads[name].append(("PORT", name))
    for port, net in assigns:
        loads[net].append(("PORT", port))
    for name, (cell, pins) in instances.items():
        lib = libs.get(cell)
        for pin, net in pins.items():
            direction = pin_direction(lib, pin)
            if direction == "output":
                driver[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))

    def lib_of(name):
        return libs.get(instances[name][0]) if name in instances else None

    def driver_pin_of(name):
        return outputs_of(name)[0]

    def inputs_of(name):
        lib = lib_of(name)
        return [pin for pin in instances[name][1] if pin_direction(lib, pin) == "input"]

    def outputs_of(name):
        lib = lib_of(name)
        return [pin for pin in instances[name][1] if pin_direction(lib, pin) == "output"]

    # CELL KINDS
    compiled = {}

    def function_of(cell, pin):
        key = (cell, pin)
        if key not in compiled:
            lib = libs.get(cell)
            text = lib.function.get(pin) if lib else None
            compiled[key] = compile_function(text) if text else None
        return compiled[key]

    buffer_kind = {}

    def buffer_inversion(cell):
        # None when the cell is not a buffer or inverter, else 0 or 1
        if cell not in buffer_kind:
            lib = libs.get(cell)
            kind = None
            if lib and lib.state is None and not lib.clock_gate:
                ins = [pin for pin, direction in lib.direction.items() if direction == "input"]
                outs = [pin for pin, direction in lib.direction.items() if direction == "output"]
                if len(ins) == 1 and len(outs) == 1 and outs[0] in lib.function:
                    function, _ = compile_function(lib.function[outs[0]])
                    low, high = function({ins[0]: False}), function({ins[0]: True})
                    if low != high:
                        kind = 0 if high else 1
            buffer_kind[cell] = kind
        return buffer_kind[cell]

    def is_flop(name):
        lib = lib_of(name)
        return lib is not None and lib.state is not None and lib.next_state is not None and "D" in lib.direction

    def is_gate(name):
        lib = lib_of(name)
        return lib is not None and lib.clock_gate

    def is_macro(name):
        lib = lib_of(name)
        return lib is not None and lib.state is None and not lib.clock_gate and not lib.function and lib.area > 10.0

    flop_polarity = {}

    def flop_output(cell):
        # output pin and whether it carries D inverted, with scan off
        if cell not in flop_polarity:
            lib = libs[cell]
            next_state, _ = compile_function(lib.next_state)
            out = [pin for pin, direction in lib.direction.items() if direction == "output"][0]
            output, _ = compile_function(lib.function[out])
            values = {pin: False for pin in lib.direction}
            state_low = next_state(dict(values, D=False))
            state_high = next_state(dict(values, D=True))
            inverse = lib.inverse_state
            high = output({lib.state: state_high, inverse: not state_high})
            low = output({lib.state: state_low, inverse: not state_low})
            flop_polarity[cell] = (out, 0 if high and not low else 1)
        return flop_polarity[cell]

    def base_name(name):
        return name.split("$")[0]

    def unit_of_name(name):
        match = re.match(r"g_lane\[(\d+)\]\.", name)
        if match:
            return f"lane {match.group(1)}"
        for prefix, unit in (("u_loader.", "loader"), ("u_dispatcher.", "dispatcher"),
                             ("u_packer.", "packer"), ("u_ring.", "ring")):
            if name.startswith(prefix):
                return unit
        return None

    def unit_of_port(port):
        for prefix, unit in (("tile_", "loader"), ("result_", "packer"), ("ring_", "ring")):
            if port.startswith(prefix):
                return unit
        return "other"

    # CLOCK BRANCHES
    branch_of_net = {}

    def clock_branch(net):
        trail = []
        result = None
        while result is None:
            if net in branch_of_net:
                result = branch_of_net[net]
                break
            trail.append(net)
            source = driver.get(net)
            if source is None:
                result = "undriven"
            elif source[0] == "PORT":
                result = "free " + source[1]
            elif is_gate(source[0]):
                result = source[0]
            elif buffer_inversion(instances[source[0]][0]) is not None:
                net = instances[source[0]][1][inputs_of(source[0])[0]]
            else:
                result = "logic " + source[0]
        for visited in trail:
            branch_of_net[visited] = result
        return result

    clock_rate = activity.get(args.clock, (2e9, 0.5))[0] / 2.0

    # ENABLE MUXES
    def trace_back(net, limit=8):
        inversion = 0
        for _ in range(limit):
            source = driver.get(net)
            if source is None or source[0] == "PORT":
                return source, inversion
            kind = buffer_inversion(instances[source[0]][0])
            if kind is None:
                return source, inversion
            inversion ^= kind
            net = instances[source[0]][1][inputs_of(source[0])[0]]
        return None, inversion

    def feedback_from(net, flop, limit=4):
        inversion = 0
        for _ in range(limit):
            source = driver.get(net)
            if source is None or source[0] == "PORT":
                return None
            if source[0] == flop:
                return inversion
            kind = buffer_inversion(instances[source[0]][0])
            if kind is None:
                return None
            inversion ^= kind
            net = instances[source[0]][1][inputs_of(source[0])[0]]
        return None

    def probability(name, pin):
        key = f"{name}.{pin}"
        if key in activity:
            return activity[key][1]
        return None

    # A hold mux can be split over two cells (a NOR of QN and the select into
    # an AO), so the cone is the cell at D plus any single-fanout cell in
    # front of it that also takes the feedback.
    mux_of_flop = {}
    mux_duty = {}
    feedback_cells = set()
    for name in instances:
        if not is_flop(name):
            continue
        cell, pins = instances[name]
        if "D" not in pins:
            continue
        out_pin, out_inverted = flop_output(cell)
        source, d_inversion = trace_back(pins["D"])
        if source is None or source[0] == "PORT" or is_flop(source[0]) or is_macro(source[0]):
            continue
        mux, mux_out = source
        if function_of(instances[mux][0], mux_out) is None:
            continue
        feedback = {}
        cone = [mux]
        for pin in inputs_of(mux):
            net = instances[mux][1][pin]
            inversion = feedback_from(net, name)
            if inversion is not None:
                feedback[net] = inversion ^ out_inverted
                continue
            front = driver.get(net)
            if front is None or front[0] == "PORT" or len(loads[net]) != 1:
                continue
            front_cell = instances[front[0]][0]
            if is_flop(front[0]) or buffer_inversion(front_cell) is not None or function_of(front_cell, front[1]) is None:
                continue
            taps = {}
            for front_pin in inputs_of(front[0]):
                front_net = instances[front[0]][1][front_pin]
                inversion = feedback_from(front_net, name)
                if inversion is not None:
                    taps[front_net] = inversion ^ out_inverted
            if taps:
                feedback.update(taps)
                cone.append(front[0])
        if not feedback:
            continue
        cone_outputs = {}
        for member in cone:
            member_out = mux_out if member == mux else driver_pin_of(member)
            cone_outputs[instances[member][1][member_out]] = (member, member_out)
        boundary = {}
        for member in cone:
            for pin in inputs_of(member):
                net = instances[member][1][pin]
                if net not in cone_outputs and net not in feedback and net not in boundary:
                    value = probability(member, pin)
                    boundary[net] = 0.5 if value is None else value
        if len(boundary) > 12:
            continue
        top_net = instances[mux][1][mux_out]

        def evaluate(net, values):
            if net in values:
                return values[net]
            member, member_out = cone_outputs[net]
            function, _ = function_of(instances[member][0], member_out)
            return function({pin: evaluate(instances[member][1][pin], values) for pin in inputs_of(member)})

        nets = sorted(boundary)
        hold = 0.0
        for bits in itertools.product((False, True), repeat=len(nets)):
            weight = 1.0
            values = {}
            for net, bit in zip(nets, bits):
                weight *= boundary[net] if bit else 1.0 - boundary[net]
                values[net] = bit
            holds = True
            for state in (False, True):
                for net, inversion in feedback.items():
                    values[net] = state != bool(inversion)
                if (evaluate(top_net, values) != bool(d_inversion)) != state:
                    holds = False
            if holds:
                hold += weight
        if hold == 0.0:
            continue
        mux_of_flop[name] = cone
        mux_duty[name] = 1.0 - hold
        for net in feedback:
            while True:
                source = driver.get(net)
                if source is None or source[0] == name:
                    break
                if len(loads[net]) == 1:
                    feedback_cells.add(source[0])
                net = instances[source[0]][1][inputs_of(source[0])[0]]
    mux_cells = {member for cone in mux_of_flop.values() for member in cone}

    # CLASSES
    def classify(name):
        cell = instances[name][0] if name in instances else ""
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            return None
        if name not in instances:
            return None
        if is_macro(name):
            return "macros"
        if name.startswith("spare_"):
            return "spare cells"
        if re.match(r"^(eco\d+_)?hold\d+$", name):
            return "hold buffers"
        if re.match(r"^(rebuffer|load_slew)\d+$", name):
            return "repair buffers"
        if name.startswith(("scan_en_tree_", "scan_en_port_buffer")):
            return "scan enable tree"
        if name.startswith("clkbuf_"):
            return "clock tree buffers"
        if name.startswith("bank_delay") or name.endswith("ram_clock_buffer"):
            return "SRAM clock cells"
        if is_gate(name):
            return "clock gates"
        if is_flop(name):
            return "registers"
        if name.endswith("_port_buffer"):
            return "port buffers"
        if name in mux_cells:
            return "enable muxes"
        if name in feedback_cells:
            return "enable feedback inverters"
        if re.match(r"^(FA|HA|MAJ|MAJI|XOR|XNOR)", cell):
            return "arithmetic"
        return "other combinational"

    class_of = {}
    for name in instances:
        group = classify(name)
        if group is not None:
            class_of[name] = group
    for name in power:
        if name not in instances and power[name][3] > 0:
            problems.append(f"instance {name} of the power report is not in the netlist")

    # UNITS
    # Unnamed cells are charged to the units of the pins that they drive, in proportion.
    distribution = {}

    def own_unit(name):
        if name.startswith("spare_"):
            return "other"
        if is_flop(name) or is_gate(name) or is_macro(name):
            return unit_of_name(name) or "other"
        return unit_of_name(name)

    def sinks(name):
        result = []
        for pin in outputs_of(name):
            result.extend(loads[instances[name][1][pin]])
        return result

    for start in instances:
        if start in distribution:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in distribution:
                continue
            unit = own_unit(name)
            if unit is not None:
                distribution[name] = {unit: 1.0}
                continue
            if not expanded:
                active.add(name)
                stack.append((name, True))
                for sink, _ in sinks(name):
                    if sink != "PORT" and sink not in distribution and sink not in active:
                        stack.append((sink, False))
                continue
            share = Counter()
            count = 0
            for sink, pin in sinks(name):
                if sink == "PORT":
                    share[unit_of_port(pin)] += 1.0
                elif sink in distribution:
                    for key, value in distribution[sink].items():
                        share[key] += value
                else:
                    share["other"] += 1.0
                count += 1
            distribution[name] = {key: value / count for key, value in share.items()} if count else {"other": 1.0}
            active.discard(name)

    # POWER BY CLASS
    class_totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    signoff_totals = defaultdict(float)
    for name, group in class_of.items():
        internal, switching, leakage, total = power.get(name, (0.0, 0.0, 0.0, 0.0))
        row = class_totals[group]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
        row[5] += lib_of(name).area if lib_of(name) else 0.0
        tags = signoff_groups.get(name, set())
        key = "macros" if group == "macros" else "clock" if "clock" in tags else "sequential" if "sequential" in tags else "combinational"
        signoff_totals[key] += total
    logic_classes = [group for group in POWER_CLASSES if group in class_totals]
    logic_total = sum(class_totals[group][4] for group in logic_classes)

    # REGISTER CLOCK PIN SHARE
    # The report gives one internal figure per flop. A fit against the clock,
    # D, QN and SI toggle rates splits it into a clock part and a data part.
    fit_rows = defaultdict(list)
    for name in instances:
        if class_of.get(name) != "registers":
            continue
        cell, pins = instances[name]
        out_pin, _ = flop_output(cell)
        rates = [activity.get(f"{name}.{pin}", (0.0, 0.0))[0] / 2e9 for pin in ("CLK", "D", out_pin, "SI")]
        fit_rows[cell].append((name, rates, power.get(name, (0.0,) * 4)[0]))
    clock_pin_power = {}
    fit_notes = []
    for cell, rows in fit_rows.items():
        matrix = numpy.array([row[1] for row in rows])
        target = numpy.array([row[2] for row in rows])
        if len(rows) >= 50:
            coefficients, _, _, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
            residual = target - matrix @ coefficients
            spread = numpy.sum((target - target.mean()) ** 2)
            fitness = 1.0 - numpy.sum(residual ** 2) / spread if spread > 0 else 1.0
            fit_notes.append((cell, len(rows), *(f"{value * 1e6:.4f}" for value in coefficients), f"{fitness:.4f}"))
        else:
            coefficients = None
        for name, rates, internal in rows:
            if coefficients is None:
                clock_pin_power[name] = internal
            else:
                clock_pin_power[name] = min(internal, max(0.0, coefficients[0] * rates[0]))

    # POWER BY UNIT
    unit_rows = defaultdict(lambda: defaultdict(float))
    for name, group in class_of.items():
        if group == "macros":
            continue
        total = power.get(name, (0.0,) * 4)[3]
        for unit, share in distribution.get(name, {"other": 1.0}).items():
            unit_rows[unit][group] += total * share
            unit_rows[unit]["total"] += total * share

    # CLOCK TREE SHARE
    # Each tree buffer is shared evenly by the clock pins that it reaches
    # before the next gate, so a register carries the tree of its own branch.
    tree_cells = {name for name, group in class_of.items() if group == "clock tree buffers"}
    leaf_count = {}

    def leaves(name):
        if name not in leaf_count:
            total = 0
            for sink, _ in sinks(name):
                total += leaves(sink) if sink in tree_cells else 1
            leaf_count[name] = max(total, 1)
        return leaf_count[name]

    sys.setrecursionlimit(100000)
    tree_share = {}

    def tree_power_at(name):
        if name not in tree_share:
            source = driver.get(instances[name][1][inputs_of(name)[0]])
            upstream = tree_power_at(source[0]) if source and source[0] in tree_cells else 0.0
            tree_share[name] = upstream + power.get(name, (0.0,) * 4)[3] / leaves(name)
        return tree_share[name]

    def register_tree_power(name):
        source = driver.get(instances[name][1].get("CLK", ""))
        return tree_power_at(source[0]) if source and source[0] in tree_cells else 0.0

    # REGISTER GROUPS
    flop_rows = []
    for name in instances:
        if class_of.get(name) != "registers":
            continue
        cell, pins = instances[name]
        out_pin, _ = flop_output(cell)
        base = base_name(name)
        group = re.sub(r"(\[\d+\])+$", "", base)
        branch = clock_branch(pins.get("CLK", ""))
        if branch in instances and is_gate(branch):
            gate_duty = probability(branch, "ENA")
            gate_duty = 1.0 if gate_duty is None else gate_duty
        else:
            gate_duty = 1.0
        hold_duty = mux_duty.get(name)
        load = gate_duty * (1.0 if hold_duty is None else hold_duty)
        changes = activity.get(f"{name}.{out_pin}", (0.0, 0.0))[0] / 2.0 / clock_rate
        internal, switching, leakage, total = power.get(name, (0.0,) * 4)
        family = re.sub(r"\[\d+\]", "[*]", group)
        flop_rows.append({
            "register": name, "group": group, "family": family, "scope": family.rsplit(".", 1)[0],
            "clock_branch": branch, "gate_duty": gate_duty, "mux_load_duty": hold_duty, "load_duty": load,
            "q_changes_per_cycle": changes, "total_w": total, "clock_pin_w": clock_pin_power.get(name, 0.0),
            "tree_w": register_tree_power(name),
            "mux_cells": " ".join(sorted(instances[member][0].split("_")[0] for member in mux_of_flop.get(name, []))) or "-",
            "area_um2": lib_of(name).area,
            "mux_area_um2": sum(lib_of(member).area for member in mux_of_flop.get(name, [])),
        })
    register_keys = list(flop_rows[0]) if flop_rows else []
    write_tsv(os.path.join(args.out, "registers.tsv"), register_keys,
              [[row[key] for key in register_keys] for row in flop_rows])

    def summarize(key):
        grouped = defaultdict(list)
        for row in flop_rows:
            grouped[row[key]].append(row)
        result = []
        for name, rows in grouped.items():
            count = len(rows)
            muxed = [row["mux_load_duty"] for row in rows if row["mux_load_duty"] is not None]
            branches = sorted({row["clock_branch"] if row["clock_branch"].startswith("free")
                               else re.sub(r"\[\d+\]", "[*]", row["clock_branch"]) for row in rows})
            result.append({
                "name": name, "flops": count, "power": sum(row["total_w"] for row in rows),
                "clock_pin": sum(row["clock_pin_w"] for row in rows),
                "tree": sum(row["tree_w"] for row in rows),
                "free": sum(1 for row in rows if row["clock_branch"].startswith("free")),
                "muxed": len(muxed), "mux_duty": sum(muxed) / len(muxed) if muxed else None,
                "gate_duty": sum(row["gate_duty"] for row in rows) / count,
                "load": sum(row["load_duty"] for row in rows) / count,
                "changes": sum(row["q_changes_per_cycle"] for row in rows) / count,
                "area": sum(row["area_um2"] for row in rows), "mux_area": sum(row["mux_area_um2"] for row in rows),
                "branches": ",".join(branches) if len(branches) <= 2 else f"{len(branches)} branches",
            })
        return sorted(result, key=lambda item: -item["power"])

    def group_cells(item):
        mux = "-" if item["mux_duty"] is None else f"{item['mux_duty']:.3f}"
        return [item["name"], item["flops"], mw(item["power"]), mw(item["clock_pin"]), mw(item["tree"]), item["branches"],
                f"{item['gate_duty']:.3f}", f"{item['muxed']}", mux, f"{item['load']:.3f}",
                f"{item['changes']:.3f}", f"{item['area']:.1f}", f"{item['mux_area']:.1f}"]

    group_header = ["group", "flops", "mW", "clock pin mW", "tree mW", "clock", "gate duty", "muxed", "mux load duty",
                    "load duty", "Q changes", "flop um2", "mux um2"]
    groups = summarize("group")
    families = summarize("family")
    scopes = summarize("scope")
    write_tsv(os.path.join(args.out, "register_groups.tsv"), group_header, [group_cells(item) for item in groups])
    write_tsv(os.path.join(args.out, "register_families.tsv"), group_header, [group_cells(item) for item in families])
    write_tsv(os.path.join(args.out, "register_scopes.tsv"), group_header, [group_cells(item) for item in scopes])

    def candidate(item):
        return (item["flops"] >= args.min_flops and item["free"] == item["flops"]
                and item["load"] < args.max_duty)

    # CLOCK GATES
    gate_rows = []
    flops_behind = Counter(row["clock_branch"] for row in flop_rows)
    register_power_behind = Counter()
    for row in flop_rows:
        register_power_behind[row["clock_branch"]] += row["total_w"]
    tree_power_behind = Counter()
    tree_count_behind = Counter()
    for name, group in class_of.items():
        if group != "clock tree buffers":
            continue
        branch = clock_branch(instances[name][1][inputs_of(name)[0]])
        key = branch if branch.startswith("free") else re.sub(r"\[\d+\]", "[*]", branch)
        tree_power_behind[key] += power.get(name, (0.0,) * 4)[3]
        tree_count_behind[key] += 1
    for name in instances:
        if not is_gate(name):
            continue
        enable = activity.get(f"{name}.ENA")
        gate_rows.append((name, re.sub(r"\[\d+\]", "[*]", name), own_unit(name),
                          "-" if enable is None else f"{enable[1]:.4f}",
                          "-" if enable is None else f"{enable[0] / 2.0 / clock_rate:.4f}",
                          flops_behind.get(name, 0), mw(register_power_behind.get(name, 0.0)),
                          mw(power.get(name, (0.0,) * 4)[3])))
        if enable is None:
            problems.append(f"clock gate {name} has no activity on ENA")
    gate_rows.sort()
    write_tsv(os.path.join(args.out, "clock_gates.tsv"),
              ["gate", "family", "unit", "enable_duty", "enable_toggles_per_cycle", "flops", "flop_mw", "gate_mw"],
              gate_rows)
    gate_families = defaultdict(list)
    for row in gate_rows:
        gate_families[row[1]].append(row)

    # AREA
    area_rows = []
    for group in POWER_CLASSES:
        if group in class_totals:
            area_rows.append((group, class_totals[group][0], f"{class_totals[group][5]:.1f}"))
    cell_area = sum(class_totals[group][5] for group in POWER_CLASSES if group in class_totals)
    arithmetic = Counter(instances[name][0].split("_")[0] for name, group in class_of.items() if group == "arithmetic")

    # SUMMARY
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        out.write(f"signoff folder {args.signoff}\nnetlist {args.netlist}\n")
        out.write(f"instances {len(instances)}, with power {len(power)}, clock {args.clock} at {clock_rate / 1e6:.1f} MHz\n")
        write_table(out, "Sign-off groups, reproduced from the instance report (mW)",
                    ["group", "mW"], [(key, mw(value)) for key, value in sorted(signoff_totals.items())])
        rows = []
        for group in logic_classes:
            count, internal, switching, leakage, total, _ = class_totals[group]
            rows.append((group, count, mw(internal), mw(switching), mw(leakage), mw(total),
                         f"{100.0 * total / logic_total:.1f}"))
        rows.append(("logic", sum(class_totals[group][0] for group in logic_classes),
                     mw(sum(class_totals[group][1] for group in logic_classes)),
                     mw(sum(class_totals[group][2] for group in logic_classes)),
                     mw(sum(class_totals[group][3] for group in logic_classes)), mw(logic_total), "100.0"))
        write_table(out, "Power by class (mW)", ["class", "cells", "internal", "switching", "leakage", "total", "%"], rows)
        registers = class_totals.get("registers", [0] * 6)
        clock_pin = sum(clock_pin_power.values())
        write_table(out, "Register power split (mW)", ["part", "mW"], [
            ("internal, clock part (fit)", mw(clock_pin)),
            ("internal, data part (fit)", mw(registers[1] - clock_pin)),
            ("switching of QN nets", mw(registers[2])),
            ("leakage", mw(registers[3])),
        ])
        write_table(out, "Register internal power fit (uW per flop at one toggle a cycle)",
                    ["cell", "flops", "CLK", "D", "QN", "SI", "R2"], fit_notes)
        unit_header = ["unit"] + [group for group in logic_classes] + ["total"]
        rows = []
        for unit in UNITS + sorted(set(unit_rows) - set(UNITS)):
            if unit in unit_rows:
                rows.append([unit] + [mw(unit_rows[unit].get(group, 0.0)) for group in logic_classes] + [mw(unit_rows[unit]["total"])])
        write_table(out, "Power by unit (mW)", unit_header, rows)
        write_table(out, "Clock tree buffers by branch (mW)", ["branch", "buffers", "mW"],
                    [(key, tree_count_behind[key], mw(value)) for key, value in sorted(tree_power_behind.items(), key=lambda item: -item[1])])
        write_table(out, "Register groups, top 25 by power", group_header, [group_cells(item) for item in groups[:25]])
        write_table(out, f"Free-running groups of {args.min_flops} flops or more loaded under {args.max_duty:.0%} of cycles",
                    group_header, [group_cells(item) for item in groups if candidate(item)])
        write_table(out, "Same, with generate indices folded", group_header,
                    [group_cells(item) for item in families if candidate(item)])
        write_table(out, "Same, by generate block or module", group_header,
                    [group_cells(item) for item in scopes if candidate(item)])
        write_table(out, "Free-running groups loaded under half of the cycles, by generate block or module", group_header,
                    [group_cells(item) for item in scopes if item["free"] == item["flops"] and item["load"] < 0.5])
        rows = []
        for family, members in sorted(gate_families.items()):
            duties = [float(row[3]) for row in members if row[3] != "-"]
            flops = sum(row[5] for row in members)
            weighted = sum(float(row[3]) * row[5] for row in members if row[3] != "-") / flops if flops else 0.0
            rows.append((family, len(members), flops, f"{min(duties):.3f}" if duties else "-",
                         f"{max(duties):.3f}" if duties else "-", f"{weighted:.3f}"))
        write_table(out, "Clock gates by family (enable duty)", ["family", "gates", "flops", "min", "max", "flop-weighted"], rows)
        write_table(out, "Clock gates", ["gate", "family", "unit", "enable duty", "enable toggles", "flops", "flop mW", "gate mW"], gate_rows)
        write_table(out, "Cell area by class (um2)", ["class", "cells", "um2"],
                    area_rows + [("cells, macros aside", sum(class_totals[group][0] for group in POWER_CLASSES if group in class_totals), f"{cell_area:.1f}")])
        write_table(out, "Arithmetic cells by kind", ["kind", "cells"], sorted(arithmetic.items()))
        out.write(f"\nregisters with a hold mux {len(mux_of_flop)}, enable mux cells {len(mux_cells)}, feedback inverters {len(feedback_cells)}\n")
        for problem in problems:
            out.write(f"PROBLEM {problem}\n")
    sys.stdout.write(open(os.path.join(args.out, "summary.txt")).read())
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
