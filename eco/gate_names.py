#!/usr/bin/env python3
"""Give the clock gates of a resynthesized netlist the names that the frozen
netlist gave the gates of the same registers. Synthesis numbers its inferred
gates in order, so one new gate renumbers every later one, and the layout
would then see registers change gates."""

import re
import sys

INSTANCE = re.compile(r"^\s*(ICG\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
FLOP = re.compile(r"^\s*(DFF\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def gates_of(text):
    """Each gate's name and the registers on its gated clock."""
    driver = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        driver[pins["GCLK"]] = match.group(2)
    members = {name: set() for name in driver.values()}
    for match in FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        gate = driver.get(pins.get("CLK"))
        if gate is not None:
            members[gate].add(match.group(2))
    return members


def main():
    frozen_path, changed_path, out_path = sys.argv[1:4]
    frozen = gates_of(open(frozen_path).read())
    text = open(changed_path).read()
    changed = gates_of(text)

    # Gates that the RTL instantiates keep their names. An inferred gate takes
    # the name of the frozen gate with which it shares the most registers,
    # each frozen name once; a gate that shares none is new.
    gate_of_register = {register: gate for gate, registers in frozen.items() for register in registers}
    renames = {gate: gate for gate in changed if "clockgate$" not in gate}
    pairs = []
    for gate, registers in changed.items():
        if gate in renames:
            continue
        shared = {}
        for register in registers:
            old = gate_of_register.get(register)
            if old is not None and "clockgate$" in old:
                shared[old] = shared.get(old, 0) + 1
        pairs.extend((count, gate, old) for old, count in shared.items())
    taken = set()
    for count, gate, old in sorted(pairs, key=lambda pair: (-pair[0], pair[1], pair[2])):
        if gate in renames or old in taken:
            continue
        renames[gate] = old
        taken.add(old)
    new_gates = 0
    for gate in sorted(changed):
        if gate not in renames:
            new_gates += 1
            renames[gate] = f"\\clockgate_channel_{new_gates}"
    if len(set(renames.values())) != len(renames):
        sys.exit("two gates would take one name")
    moved = sum(1 for gate, registers in changed.items() for register in registers
                if gate_of_register.get(register, renames[gate]) != renames[gate])
    renames = {gate: name for gate, name in renames.items() if gate != name}

    # names are escaped identifiers, each ended by a space
    if renames:
        pattern = re.compile("|".join(re.escape(name) + r"(?=\s)" for name in renames))
        text = pattern.sub(lambda match: renames[match.group(0)], text)
    open(out_path, "w").write(text)
    print(f"gate names: {len(changed) - new_gates} gates keep or take their frozen names, "
          f"{len(renames)} renamed, {new_gates} new; {moved} frozen registers change gate")


if __name__ == "__main__":
    main()
