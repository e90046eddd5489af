#!/usr/bin/env python3
"""Gives the spare flops that a metal-only change uses the names that
synthesis gave the RTL's registers, in a copy of the changed netlist, so that
the equivalence checker pairs them by name."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the changed routed netlist")
    parser.add_argument("--names", required=True, help="instance,register rows: each used spare flop and its RTL register")
    parser.add_argument("--synth", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = [line.strip().split(",") for line in open(arguments.names) if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["instance", "register"] or len(rows) < 2 or any(len(row) != 2 for row in rows):
        print(f"register names: {arguments.names} is not a list of instance,register rows", file=sys.stderr)
        return 2
    synthesized = set(re.findall(r"^\s*\w+\s+\\(\S+)\s*\(", open(arguments.synth).read(), re.M))
    text = open(arguments.netlist).read()
    for instance, register in rows[1:]:
        found = [name for name in synthesized if name.startswith(register + "$")]
        if len(found) != 1:
            print(f"register names: synthesis names {len(found)} registers {register}$*, not one", file=sys.stderr)
            return 1
        pattern = re.compile(rf"(?<=\s){re.escape(instance)}(?=\s*\()")
        if len(pattern.findall(text)) != 1:
            print(f"register names: {instance} is not one instance of the netlist", file=sys.stderr)
            return 1
        if re.search(rf"\\{re.escape(found[0])}\s", text):
            print(f"register names: the netlist already holds {found[0]}", file=sys.stderr)
            return 1
        text = pattern.sub(lambda _: f"\\{found[0]} ", text)
        print(f"register names: {instance} is {found[0]}")
    open(arguments.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
