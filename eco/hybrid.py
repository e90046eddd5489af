#!/usr/bin/env python3
"""Build the netlist that the layout takes on: the frozen netlist, with the
fan-in cones of the changed registers and pins taken from the changed RTL's
netlist. Synthesis of the changed RTL also builds unchanged logic anew, and
where the RTL leaves a value open (a read past the end of an array) it may
choose another value, so taking its whole netlist would rewire frozen logic
that did not change."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
HEADER_END = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(\s*$", re.M)


def read_directions(lef_files):
    """Output pins of each cell and macro, a bus by its name alone."""
    outputs = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1].split("[")[0]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def bits_of(text):
    """The nets of a pin connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        body_start = self.text.index(";", self.text.index("module")) + 1
        self.instances = {}
        self.order = []
        for match in INSTANCE.finditer(self.text, body_start):
            cell, name, body = match.groups()
            if cell in ("input", "output", "wire", "inout", "module"):
                continue
            pins = {pin: bits_of(nets) for pin, nets in PIN.findall(body)}
            self.instances[name] = (cell, pins)
            self.order.append(name)
        self.first_instance = INSTANCE.search(self.text, body_start).start()

    def drivers(self, outputs):
        """Each net's driver as (instance, pin, bit)."""
        driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                if pin in outputs.get(cell, ()):
                    for bit, net in enumerate(reversed(nets)):
                        driver[net] = (name, pin, bit)
        return driver


def plain(name):
    return name.lstrip("\\").strip()


def escaped(name):
    """A name as Verilog writes it: escaped names end in a blank."""
    name = name.strip()
    return name + " " if name.startswith("\\") else name


def is_state(cell):
    return cell.startswith(("DFF", "SDF", "ICG", "fake"))


def format_instance(cell, name, pins):
    parts = []
    for pin, nets in pins.items():
        nets = [escaped(net) for net in nets]
        text = nets[0] if len(nets) == 1 else "{ " + ", ".join(nets) + " }"
        parts.append(f"    .{pin}({text})")
    return f"  {cell} {escaped(name)} (\n" + ",\n".join(parts) + "\n  );\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout's synthesis")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--endpoints", required=True, help="patterns of the changed registers and pins")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    outputs = read_directions(options.lef)
    frozen = Netlist(options.frozen)
    changed = Netlist(options.changed)
    changed_driver = changed.drivers(outputs)
    frozen_by_plain = {plain(name): name for name in frozen.instances}

    patterns = []
    for line in open(options.endpoints):
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)

    # Endpoints: the inputs of every new register, of listed registers, and
    # listed macro pins as INSTANCE/PIN.
    endpoints = set()
    new_registers = []
    used = set()
    for name, (cell, pins) in changed.instances.items():
        if not is_state(cell) or cell.startswith("ICG"):
            continue
        key = plain(name)
        new = key not in frozen_by_plain
        if new:
            new_registers.append(name)
        for pin in pins:
            if pin in outputs.get(cell, ()):
                continue
            hits = [pattern for pattern in patterns
                    if fnmatch.fnmatchcase(f"{key}/{pin}", pattern)
                    or (not cell.startswith("fake") and fnmatch.fnmatchcase(key, pattern))]
            used.update(hits)
            if new or hits:
                endpoints.add((key, pin))
    unmatched = [pattern for pattern in patterns if pattern not in used]
    if unmatched:
        sys.exit(f"hybrid: patterns that match nothing: {', '.join(unmatched)}")

    # Each endpoint's cone back to registers, macros, ports and constants. A
    # register, a macro or a gate that the RTL instantiates starts the cone at
    # its frozen twin's net. Gates that synthesis inferred are copied with
    # their own cones, since a gate of the same name need not have the same
    # enable.
    net_map = {}
    copied = {}
    pending = []

    def map_net(net):
        if net in net_map:
            return net_map[net]
        if net not in changed_driver:
            net_map[net] = net
            return net
        source, pin, bit = changed_driver[net]
        cell = changed.instances[source][0]
        inferred = cell.startswith("ICG") and "clockgate" in plain(source)
        if is_state(cell) and not inferred and plain(source) in frozen_by_plain:
            old_cell, old_pins = frozen.instances[frozen_by_plain[plain(source)]]
            mapped = list(reversed(old_pins[pin]))[bit]
        else:
            mapped = "\\eco_" + plain(net)
            if (not is_state(cell) or inferred) and source not in copied:
                copied[source] = True
                pending.append(source)
        net_map[net] = mapped
        return mapped

    new_registers_set = set(new_registers)
    for name, (cell, pins) in changed.instances.items():
        for pin, nets in pins.items():
            if (plain(name), pin) in endpoints or name in new_registers_set:
                for net in nets:
                    map_net(net)
    while pending:
        cell, pins = changed.instances[pending.pop()]
        for pin, nets in pins.items():
            for net in nets:
                map_net(net)

    # the frozen netlist with its endpoints on the copied cones, then the
    # copied cells and the new state elements
    changed_by_plain = {plain(name): name for name in changed.instances}
    lines = []
    rewired = 0
    for name in frozen.order:
        cell, pins = frozen.instances[name]
        key = plain(name)
        if any((key, pin) in endpoints for pin in pins):
            pins = dict(pins)
            twin = changed.instances[changed_by_plain[key]][1]
            for pin in list(pins):
                if (key, pin) in endpoints:
                    pins[pin] = [map_net(net) for net in twin[pin]]
                    rewired += 1
        lines.append(format_instance(cell, name, pins))
    for name in list(copied):
        cell, pins = changed.instances[name]
        lines.append(format_instance(cell, "\\eco_" + plain(name), {pin: [map_net(net) for net in nets] for pin, nets in pins.items()}))
    for name in new_registers:
        cell, pins = changed.instances[name]
        lines.append(format_instance(cell, name, {pin: [map_net(net) for net in nets] for pin, nets in pins.items()}))

    if pending:
        sys.exit("hybrid: cells were reached after the cones were closed")
    wires = sorted({net for net in net_map.values() if net.startswith("\\eco_")})
    with open(options.out, "w") as out:
        out.write(frozen.text[:frozen.first_instance])
        out.write("".join(f"  wire {escaped(net)};\n" for net in wires))
        out.write("".join(lines))
        out.write("endmodule\n")
    print(f"hybrid: {len(endpoints)} endpoint pins, {len(new_registers)} new registers, "
          f"{rewired} frozen pins rewired, {len(copied)} cells copied from the changed netlist")


if __name__ == "__main__":
    main()
