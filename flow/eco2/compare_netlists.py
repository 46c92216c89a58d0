#!/usr/bin/env python3
"""Reset-value patch of the routed release 1.1 netlist from the release 1.2 one.

Registers are paired by their RTL name, the instance name without the suffix
that synthesis appends ($_SDFFE_PP1P_ and the like), because that suffix
carries the reset value. Nets get signatures from random values on ports,
register outputs and macro outputs, as in the release 1.1 comparison. A
changed register whose old next state is the new one or an existing net R
(new = old & !R, so R = old ^ new) is patched as old & !R. Every routed net
that carries R, or its complement, is listed, so that the layout stage can
choose one by its wires and distance.
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco1"))
from compare_netlists import Signatures, db_name, read_liberty, read_netlist, unescape  # noqa: E402

SUFFIX = re.compile(r"\$_\w+_$")


def rtl_name(name):
    return SUFFIX.sub("", unescape(name))


class RtlSignatures(Signatures):
    def register_key(self, name):
        return "register:" + rtl_name(name)


def registers(netlist):
    found = {}
    for name, instance in netlist["instances"].items():
        if instance["master"].startswith(("DFF", "SDF")) and not unescape(name).startswith("spare_"):
            key = rtl_name(name)
            if key in found:
                sys.exit(f"two registers share the RTL name {key}")
            found[key] = (name, instance)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of release 1.1")
    parser.add_argument("--new", required=True, help="netlist synthesized from the release 1.2 RTL")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--json", required=True, help="patch functions for the spare planner")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = read_netlist(arguments.base)
    new = read_netlist(arguments.new)
    # Functional mode: scan enable low, as the equivalence check holds it.
    constants = {"scan_en": 0}
    base_signatures = RtlSignatures(base, cells, constants)
    new_signatures = RtlSignatures(new, cells, constants)
    mask = base_signatures.mask

    # REGISTERS BY RTL NAME
    base_registers = registers(base)
    new_registers = registers(new)
    added = sorted(set(new_registers) - set(base_registers))
    lost = sorted(set(base_registers) - set(new_registers))
    if added or lost:
        sys.exit(f"registers added: {' '.join(added) or 'none'}; registers lost: {' '.join(lost) or 'none'}")
    changed = []
    for name in sorted(new_registers):
        new_d = new_signatures.net(new_registers[name][1]["pins"]["D"])
        base_d = base_signatures.net(base_registers[name][1]["pins"]["D"])
        if new_d != base_d:
            changed.append((name, base_d, new_d))

    # ROUTED NETS BY SIGNATURE
    by_signature = {}
    for key in list(base_signatures.driver) + base["inputs"]:
        by_signature.setdefault(base_signatures.net(key), []).append(key)
    base_escaped = {unescape(net): net for instance in base["instances"].values() for net in instance["pins"].values()}

    def db_net(key):
        return db_name(base_escaped.get(key, key))

    # PATCH FUNCTIONS
    # Only a reset value that falls from 1 to 0 is patched here: the new next
    # state must lie inside the old one.
    patches = []
    for name, base_d, new_d in changed:
        if new_d & ~base_d & mask:
            sys.exit(f"{name}: the new next state is not the old one with a term removed")
        cut = base_d & ~new_d & mask
        high = sorted(by_signature.get(cut, []))
        low = sorted(by_signature.get(~cut & mask, []))
        if not high and not low:
            sys.exit(f"{name}: no routed net carries the term that the new next state drops")
        instance_name, instance = base_registers[name]
        patches.append({"register": name, "instance": db_name(instance_name),
                        "d": db_net(unescape(instance["pins"]["D"])),
                        "high": [db_net(key) for key in high], "low": [db_net(key) for key in low]})

    with open(arguments.json, "w") as out:
        json.dump({"source": "flow/eco2/compare_netlists.py", "registers": patches}, out, indent=1)

    with open(arguments.report, "w") as out:
        out.write(f"registers paired by RTL name {len(new_registers)} (routed {len(base_registers)}, spare flops aside)\n")
        out.write("registers added 0\nregisters lost 0\n")
        out.write(f"registers changed {len(changed)}\n")
        for patch in patches:
            out.write(f"  {patch['register']}\n")
            out.write(f"    new D = old D ({patch['d']}) and not R\n")
            out.write(f"    R carried by {len(patch['high'])} nets: {' '.join(patch['high'])}\n")
            out.write(f"    not R carried by {len(patch['low'])} nets: {' '.join(patch['low'])}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
