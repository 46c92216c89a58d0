#!/usr/bin/env python3
"""Functional patch of the routed netlist from a resynthesized one.

Registers are paired by name. Every net of both netlists gets a signature from
random values on the ports, register outputs and macro outputs, which are the
same in both netlists for a register or port of the same name. A register of
the new netlist is new when the routed netlist lacks it, and changed when its
D signatures differ. The fan-in cone of each new and changed register is
copied from the new netlist, up to nets whose signature, or its complement,
the routed netlist already carries. The patch is written as Tcl lists for the
layout stage, and the equivalence check of the patched layout against the new
netlist is what proves it.
"""
import argparse
import gzip
import random
import re
import sys

PATTERN_BITS = 4096
SEED = 11


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cell["outputs"][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable|bus)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
    return cells


def compile_function(text, inputs):
    """Liberty function to a Python expression over the dict v."""
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    tokens = re.findall(r"[A-Za-z_]\w*|[()~&|^]|[01]", expression)
    out = []
    for token in tokens:
        if token in inputs:
            out.append(f"v['{token}']")
        elif token == "1":
            out.append("M")
        elif token == "0":
            out.append("0")
        elif token in "()~&|^":
            out.append(token)
        else:
            raise ValueError(f"unknown name {token} in function {text}")
    return compile("(" + " ".join(out) + ") & M", text, "eval")


# NETLIST
def unescape(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return token


def db_name(token):
    """Name as the layout database spells it."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    inputs = []
    outputs = []
    instances = {}
    aliases = []
    for statement in module.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            names = [match.group(5)]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                names = [f"{match.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (inputs if head == "input" else outputs).extend(names)
            continue
        if head in ("wire", "module", "endmodule", "inout"):
            continue
        if head == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            aliases.append((unescape(match.group(1)), unescape(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            if statement.startswith("endmodule"):
                continue
            raise ValueError(f"cannot read: {statement[:120]}")
        master, name, body = match.group(1), match.group(2), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body, re.S):
            if net.strip():
                pins[pin] = net.strip()
        instances[name.strip()] = {"master": master, "pins": pins}
    return {"inputs": inputs, "outputs": outputs, "instances": instances, "aliases": aliases}


class Signatures:
    def __init__(self, netlist, cells, constants):
        self.mask = (1 << PATTERN_BITS) - 1
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, instance in netlist["instances"].items():
            cell = cells.get(instance["master"])
            if cell is None:
                raise ValueError(f"no Liberty cell {instance['master']} for {name}")
            for pin, net in instance["pins"].items():
                key = unescape(net)
                if pin in cell["outputs"]:
                    self.driver[key] = (name, pin)
                else:
                    self.loads.setdefault(key, []).append((name, pin))
        self.alias = {unescape(a): unescape(b) for a, b in netlist["aliases"]}
        self.value = {}
        self.constants = constants
        self.compiled = {}

    def source(self, key):
        generator = random.Random(f"{SEED}:{key}")
        return generator.getrandbits(PATTERN_BITS)

    def register_key(self, name):
        return "register:" + unescape(name)

    def net(self, key):
        key = unescape(key)
        stack = [key]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            result, needed = self.evaluate(current)
            if needed:
                stack.extend(needed)
                continue
            self.value[current] = result
            stack.pop()
        return self.value[key]

    def evaluate(self, key):
        """Value of a net, or the nets that must be known first."""
        if key in ("1'b0", "1'h0"):
            return 0, []
        if key in ("1'b1", "1'h1"):
            return self.mask, []
        if key in self.alias:
            target = self.alias[key]
            if target in self.value:
                return self.value[target], []
            return None, [target]
        if key in self.constants:
            return (self.mask if self.constants[key] else 0), []
        if key in self.netlist["inputs"]:
            return self.source("port:" + key), []
        if key not in self.driver:
            return 0, []
        name, pin = self.driver[key]
        instance = self.netlist["instances"][name]
        cell = self.cells[instance["master"]]
        if cell["sequential"] or cell["outputs"].get(pin) is None:
            if instance["master"].startswith(("DFF", "SDF")):
                state = self.source(self.register_key(name))
                return (~state & self.mask) if pin == "QN" else state, []
            return self.source(f"output:{unescape(name)}:{pin}"), []
        values = {}
        needed = []
        for input_pin in cell["inputs"]:
            net = instance["pins"].get(input_pin)
            if net is None:
                values[input_pin] = 0
                continue
            net = unescape(net)
            if net in self.value:
                values[input_pin] = self.value[net]
            else:
                needed.append(net)
        if needed:
            return None, needed
        code_key = (instance["master"], pin)
        if code_key not in self.compiled:
            self.compiled[code_key] = compile_function(cell["outputs"][pin], cell["inputs"])
        return eval(self.compiled[code_key], {"M": self.mask}, {"v": values}), []


def registers(netlist):
    return {unescape(name): instance for name, instance in netlist["instances"].items()
            if instance["master"].startswith(("DFF", "SDF"))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of the frozen design")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = read_netlist(arguments.base)
    new = read_netlist(arguments.new)
    # Functional mode: scan enable low, as the equivalence check holds it.
    constants = {"scan_en": 0}
    base_signatures = Signatures(base, cells, constants)
    new_signatures = Signatures(new, cells, constants)
    mask = base_signatures.mask

    # BASE NETS BY SIGNATURE
    # Of equal nets the one driven by a cell that is no buffer is kept, so the
    # patch taps a signal ahead of its hold and repair buffers.
    by_signature = {}
    for key in list(base_signatures.driver) + base["inputs"]:
        value = base_signatures.net(key)
        if value in (0, mask):
            continue
        driver = base_signatures.driver.get(key)
        master = base["instances"][driver[0]]["master"] if driver else "port"
        rank = 1 if re.match(r"(BUF|HB)", master) else 0
        current = by_signature.get(value)
        if current is None or rank < current[0]:
            by_signature[value] = (rank, key)

    # REGISTERS, ONE BY ONE
    base_registers = registers(base)
    new_registers = registers(new)
    added = sorted(set(new_registers) - set(base_registers))
    dropped = sorted(set(base_registers) - set(new_registers))
    changed = []
    for name in sorted(set(new_registers) & set(base_registers)):
        new_d = new_signatures.net(new_registers[name]["pins"]["D"])
        base_d = base_signatures.net(base_registers[name]["pins"]["D"])
        if new_d != base_d:
            changed.append(name)
    if dropped:
        sys.exit(f"registers of the routed netlist that the new one lacks: {' '.join(dropped)}")

    # CONES
    new_cells = []
    new_nets = {}
    reused = {}
    serial = [0]

    def fresh_net():
        serial[0] += 1
        return f"{arguments.prefix}net_{serial[0]}"

    def fresh_cell():
        return f"{arguments.prefix}cell_{len(new_cells) + 1}"

    def connect(key):
        """Base or new net that carries the new netlist's net key."""
        key = unescape(key)
        if key in new_nets:
            return new_nets[key]
        value = new_signatures.net(key)
        driver = new_signatures.driver.get(key)
        if driver and unescape(driver[0]) in added:
            result = ("register", db_name(driver[0]))
        elif value == 0 or value == mask:
            result = ("constant", 1 if value == mask else 0)
        elif value in by_signature:
            result = ("base", db_name_of(by_signature[value][1]))
            reused[key] = result[1]
        elif (~value & mask) in by_signature:
            net = fresh_net()
            new_cells.append({"name": fresh_cell(), "master": "INVx1_ASAP7_75t_L",
                              "pins": {"A": ("base", db_name_of(by_signature[~value & mask][1])),
                                       "Y": ("new", net)}})
            result = ("new", net)
        else:
            if driver is None:
                sys.exit(f"net {key} has no driver and no match in the routed netlist")
            name, pin = driver
            instance = new["instances"][name]
            if cells[instance["master"]]["sequential"]:
                sys.exit(f"cone of {key} reaches register {name}, which the routed netlist has under no name")
            net = fresh_net()
            new_nets[key] = ("new", net)
            pins = {}
            for input_pin, input_net in instance["pins"].items():
                if input_pin in cells[instance["master"]]["outputs"]:
                    continue
                pins[input_pin] = connect(input_net)
            pins[pin] = ("new", net)
            new_cells.append({"name": fresh_cell(), "master": instance["master"], "pins": pins,
                              "from": unescape(name)})
            result = ("new", net)
        new_nets[key] = result
        return result

    base_escaped = {unescape(net): net for instance in base["instances"].values() for net in instance["pins"].values()}

    def db_name_of(key):
        return db_name(base_escaped.get(key, key))

    targets = []
    for name in added + changed:
        instance = new_registers[name]
        d_net = connect(instance["pins"]["D"])
        clock_peers = [db_name(peer) for peer, pin in new_signatures.loads.get(unescape(instance["pins"]["CLK"]), [])
                       if pin == "CLK" and unescape(peer) in base_registers]
        original = next(key for key in new["instances"] if unescape(key) == name)
        targets.append({"name": db_name(original), "kind": "new" if name in added else "changed",
                        "master": instance["master"], "d": d_net, "peers": clock_peers})

    # TCL PATCH
    def tcl_ref(reference):
        kind, value = reference
        return "{" + f"{kind} {{{value}}}" + "}"

    with open(arguments.tcl, "w") as out:
        out.write("# Written by flow/eco1/compare_netlists.py from the routed and the new netlist.\n")
        out.write("set patch_cells {\n")
        for cell in new_cells:
            pins = " ".join(f"{pin} {tcl_ref(ref)}" for pin, ref in sorted(cell["pins"].items()))
            out.write(f"  {{{cell['name']} {cell['master']} {{{pins}}}}}\n")
        out.write("}\nset patch_registers {\n")
        for target in targets:
            peers = " ".join("{" + peer + "}" for peer in target["peers"])
            out.write(f"  {{{{{target['name']}}} {target['kind']} {target['master']} {tcl_ref(target['d'])} {{{peers}}}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as out:
        out.write(f"registers in the routed netlist {len(base_registers)}, in the new netlist {len(new_registers)}\n")
        out.write(f"registers added   {len(added)}\n")
        for name in added:
            out.write(f"  {name}\n")
        out.write(f"registers changed {len(changed)}\n")
        for name in changed:
            out.write(f"  {name}\n")
        out.write(f"cells copied from the new netlist {len(new_cells)}\n")
        counts = {}
        for cell in new_cells:
            counts[cell["master"]] = counts.get(cell["master"], 0) + 1
        for master in sorted(counts):
            out.write(f"  {master:28s} {counts[master]}\n")
        out.write(f"nets of the new netlist matched in the routed one {len(reused)}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
