#!/usr/bin/env python3
"""Maps the reset-value patch of each changed register onto free spare cells.

A register's new next state is old_D & !R. It is built either from a spare
inverter on old_D and a spare NOR2 with R (active high), or from a spare AO22
with old_D and !R on A1 and A2 and B1, B2 left on the low tie. Pairs of a
register and a way to build it are taken nearest first over all registers,
and only nets whose routed wires lie on the allowed layers are tapped.
"""
import argparse
import json
import re
import sys

METAL = re.compile(r"^M(\d+)$")


# TECHNOLOGY
def read_lef_vias(path):
    vias = {}
    name = None
    for line in open(path):
        match = re.match(r"\s*VIA\s+(\S+)", line)
        if match:
            name = match.group(1)
            vias[name] = set()
            continue
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match and name is not None:
            vias[name].add(match.group(1))
            continue
        if re.match(r"\s*END\s+" + re.escape(name or "@"), line):
            name = None
    return vias


def metal_index(layer):
    match = METAL.match(layer)
    if match:
        return int(match.group(1))
    match = re.match(r"^V(\d+)$", layer)
    if match:
        return int(match.group(1)) + 1
    return 0


# DEF
def read_def(path, vias):
    """Components, and for every net its pins and the highest metal of its wires."""
    components = {}
    nets = {}
    units = 1000.0
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if match:
                    units = float(match.group(1))
                for name in ("VIAS", "COMPONENTS", "NETS"):
                    if text.startswith(name + " "):
                        section = name
                continue
            if text.startswith("END "):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            tokens = " ".join(statement).split()
            statement = []
            if not tokens or tokens[0] != "-":
                continue
            if section == "VIAS":
                layers = set()
                for index, token in enumerate(tokens):
                    if token == "LAYERS":
                        layers.update(tokens[index + 1:index + 4])
                    elif token == "RECT" and index + 1 < len(tokens) and tokens[index + 1] != "(":
                        layers.add(tokens[index + 1])
                vias[tokens[1]] = layers
            elif section == "COMPONENTS":
                index = tokens.index("(")
                components[tokens[1]] = {"master": tokens[2], "x": int(tokens[index + 1]) / units,
                                         "y": int(tokens[index + 2]) / units}
            elif section == "NETS":
                nets[tokens[1]] = read_net(tokens, vias)
    return components, nets


def read_net(tokens, vias):
    pins = []
    top = 0
    layers_seen = set()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        pins.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    routing = False
    expect_layer = False
    for token in tokens[index:]:
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            routing = True
            expect_layer = True
            continue
        if token.startswith("+"):
            routing = token in ("+ROUTED", "+FIXED", "+COVER")
            continue
        if not routing:
            continue
        if expect_layer:
            expect_layer = False
            layers_seen.add(token)
            top = max(top, metal_index(token))
            continue
        if token in vias:
            for layer in vias[token]:
                layers_seen.add(layer)
                top = max(top, metal_index(layer))
    return {"pins": pins, "top": top, "layers": sorted(layers_seen)}


# SPARES
def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#") or line.startswith("cell\t"):
            continue
        cell, master, kind, region, x, y = line.rstrip("\n").split("\t")[:6]
        spares.append({"cell": cell, "master": master, "kind": kind, "region": region,
                       "x": float(x), "y": float(y), "cluster": cell.split("_")[1]})
    return spares


def distance(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--functions", required=True, help="patch functions of the netlist comparison")
    parser.add_argument("--def", dest="def_file", required=True, help="routed release 1.1 layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--spares", required=True, help="spare list of release 1.1")
    parser.add_argument("--reach", type=float, required=True, help="um, largest register-to-spare distance")
    parser.add_argument("--top-layer", required=True, help="highest metal that a tapped net may use")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--spares-out", required=True, help="spare list of release 1.2")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    top_allowed = metal_index(arguments.top_layer)
    functions = json.load(open(arguments.functions))["registers"]
    vias = read_lef_vias(arguments.tech_lef)
    components, nets = read_def(arguments.def_file, vias)
    spares = read_spares(arguments.spares)
    pins_of = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            pins_of[(instance, pin)] = name

    # FREE SPARES
    # A gate is free while every input is on its own cluster's tie nets, and a
    # flop while its D input is. Tie cells are not counted.
    free = []
    for spare in spares:
        if spare["kind"] in ("tielo", "tiehi"):
            continue
        ties = {f"spare_{spare['cluster']}_low", f"spare_{spare['cluster']}_high"}
        pins = {pin: name for (instance, pin), name in pins_of.items() if instance == spare["cell"]}
        inputs = [pins.get("D")] if spare["kind"] == "flop" else [name for pin, name in pins.items()
                                                                   if pin not in ("Y", "QN")]
        if inputs and all(name in ties for name in inputs):
            free.append(spare)
    if not free:
        sys.exit("no free spare cell in the layout")

    def net_top(name):
        if name not in nets:
            sys.exit(f"net {name} is not in the layout")
        return nets[name]["top"]

    def nearest_pin(name, place):
        best = None
        for instance, pin in nets[name]["pins"]:
            if instance in components:
                reach = distance(components[instance], place)
                best = reach if best is None else min(best, reach)
        return best if best is not None else float("inf")

    # OPTIONS, NEAREST FIRST
    report = []
    tapped_tops = {}
    registers = {}
    for function in functions:
        instance = function["instance"]
        if instance not in components:
            sys.exit(f"register {function['register']} ({instance}) is not in the layout")
        registers[function["register"]] = dict(function, place=components[instance])
        for name in [function["d"]] + function["high"] + function["low"]:
            tapped_tops[name] = net_top(name)
    plan = []
    used = set()
    pending = sorted(registers)
    while pending:
        options = []
        for register in pending:
            entry = registers[register]
            place = entry["place"]
            if net_top(entry["d"]) > top_allowed:
                sys.exit(f"{register}: its D net {entry['d']} reaches M{net_top(entry['d'])}")
            high = [name for name in entry["high"] if net_top(name) <= top_allowed]
            low = [name for name in entry["low"] if net_top(name) <= top_allowed]
            by_kind = {}
            for spare in free:
                if spare["cell"] in used or distance(spare, place) > arguments.reach:
                    continue
                by_kind.setdefault(spare["kind"], []).append(spare)
            for kind in by_kind:
                by_kind[kind].sort(key=lambda spare: (distance(spare, place), spare["cell"]))
            if low and "ao22" in by_kind:
                cell = by_kind["ao22"][0]
                tap = min(low, key=lambda name: (nearest_pin(name, cell), name))
                options.append((distance(cell, place), 1, register, "ao22", [cell], tap))
            if high and "inv" in by_kind and "nor2" in by_kind:
                inverter, nor = by_kind["inv"][0], by_kind["nor2"][0]
                tap = min(high, key=lambda name: (nearest_pin(name, nor), name))
                cost = max(distance(inverter, place), distance(nor, place))
                options.append((cost, 2, register, "inv_nor2", [inverter, nor], tap))
            if not any(option[2] == register for option in options):
                sys.exit(f"{register}: no free spare of a kind that it needs within {arguments.reach} um "
                         f"with a tap net on M{top_allowed} or below")
        options.sort(key=lambda option: option[:3])
        cost, _, register, way, cells, tap = options[0]
        for cell in cells:
            used.add(cell["cell"])
        plan.append({"register": register, "way": way, "cells": cells, "tap": tap, "cost": cost})
        pending.remove(register)

    # TCL EDITS
    with open(arguments.tcl, "w") as out:
        out.write("# Written by flow/eco2/plan_spares.py. Each entry: register instance, way, "
                  "old D net, tap net, spare cells.\n")
        out.write("set spare_patch {\n")
        for item in sorted(plan, key=lambda item: item["register"]):
            entry = registers[item["register"]]
            cells = " ".join("{" + cell["cell"] + "}" for cell in item["cells"])
            out.write(f"  {{{{{entry['instance']}}} {item['way']} {{{entry['d']}}} {{{item['tap']}}} {{{cells}}}}}\n")
        out.write("}\n")

    # SPARE LIST OF RELEASE 1.2
    serves = {cell["cell"]: item["register"] for item in plan for cell in item["cells"]}
    with open(arguments.spares_out, "w") as out:
        out.write("# Generated by flow/eco2/plan_spares.py from the release 1.1 list. Locations are cell origins in "
                  "microns from the die origin. A used spare names the register that it serves.\n")
        out.write("cell\tmaster\tkind\tregion\tx\ty\tserves\n")
        for spare in spares:
            out.write(f"{spare['cell']}\t{spare['master']}\t{spare['kind']}\t{spare['region']}\t"
                      f"{spare['x']:.3f}\t{spare['y']:.3f}\t{serves.get(spare['cell'], '-')}\n")

    # REPORT
    with open(arguments.report, "w") as out:
        out.write(f"reach {arguments.reach} um, tapped nets on M{top_allowed} or below\n")
        out.write("registers\n")
        for item in sorted(plan, key=lambda item: item["register"]):
            entry = registers[item["register"]]
            cells = ", ".join(f"{cell['cell']} ({distance(cell, entry['place']):.1f} um)" for cell in item["cells"])
            out.write(f"  {item['register']:26s} {item['way']:9s} cluster {item['cells'][0]['cluster']}  {cells}\n")
            out.write(f"  {'':26s} old D {entry['d']} (top M{net_top(entry['d'])}), tap {item['tap']} "
                      f"(top M{net_top(item['tap'])})\n")
        out.write("candidate nets and their highest metal\n")
        for name in sorted(tapped_tops):
            out.write(f"  {name:12s} M{tapped_tops[name]}  {' '.join(nets[name]['layers'])}\n")
        counts = {}
        for spare in free:
            if spare["cell"] not in used:
                counts.setdefault(spare["kind"], {}).setdefault(spare["region"].split("_")[0], 0)
                counts[spare["kind"]][spare["region"].split("_")[0]] += 1
        out.write("free spares left by kind and region\n")
        for kind in sorted(counts):
            parts = ", ".join(f"{region} {count}" for region, count in sorted(counts[kind].items()))
            out.write(f"  {kind:5s} {sum(counts[kind].values()):3d}  {parts}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
