#!/usr/bin/env python3
"""Writes release 2.3's change list from release 2.2's routed layout."""
import argparse
import itertools
import json
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_spares import read_layout, read_plan  # noqa: E402
from lef import LEF_FILES, read_lef  # noqa: E402

LANES = 4
REACH = 25.0
REPEATERS = ("BUF", "HB", "INV")

# The kit cells that the verified cones are made of, as functions of their inputs.
FUNCTIONS = {
    "AND2": lambda v: v["A"] & v["B"],
    "AND3": lambda v: v["A"] & v["B"] & v["C"],
    "AND4": lambda v: v["A"] & v["B"] & v["C"] & v["D"],
    "NOR2": lambda v: 1 - (v["A"] | v["B"]),
    "OR2": lambda v: v["A"] | v["B"],
    "INV": lambda v: 1 - v["A"],
    "BUF": lambda v: v["A"],
}


# Equivalent forms of each role, as (kind, pins): a pin takes the role's
# inputs by letter, and pins left out stay on the group's low tie.
FORMS = {
    # x and y
    "and": [("and2", {"A": "x", "B": "y"}), ("ao21", {"A1": "x", "A2": "y"}),
            ("oa22", {"A1": "x", "A2": "x", "B1": "y", "B2": "y"}), ("ao22", {"A1": "x", "A2": "y"})],
    # (x and y) or z
    "and_or": [("ao21", {"A1": "x", "A2": "y", "B": "z"}), ("ao22", {"A1": "x", "A2": "y", "B1": "z", "B2": "z"}),
               ("oa22", {"A1": "x", "A2": "z", "B1": "y", "B2": "z"})],
    # x or y
    "or": [("or2", {"A": "x", "B": "y"}), ("ao21", {"A1": "x", "A2": "x", "B": "y"}),
           ("ao22", {"A1": "x", "A2": "x", "B1": "y", "B2": "y"}), ("oa22", {"A1": "x", "A2": "y", "B1": "x", "B2": "y"})],
    # not (x or y), not (x and y)
    "nor": [("nor2", {"A": "x", "B": "y"})],
    "nand": [("nand2", {"A": "x", "B": "y"})],
    "not": [("inv", {"A": "x"})],
    "delay": [("delay_short", {"A": "x"}), ("delay_long", {"A": "x"})],
}
OUTPUT = {"flop_core": "QN"}


class Layout:
    def __init__(self, def_path, lef_dir):
        self.units, self.components, self.ports, nets = read_layout(def_path)
        self.masters, _ = read_lef([os.path.join(lef_dir, name) for name in LEF_FILES])
        self.nets = nets
        self.pins = {}
        for net, terms in nets.items():
            for instance, pin in terms:
                self.pins.setdefault(instance, {})[pin] = net

    def master(self, instance):
        return self.components[instance]["master"]

    def kind(self, instance):
        return self.master(instance).split("_ASAP7")[0].split("x")[0]

    def net(self, instance, pin):
        net = self.pins.get(instance, {}).get(pin)
        if net is None:
            raise SystemExit(f"{instance}/{pin} is on no net")
        return net

    def centre(self, instance):
        _, x, y, orient = self.components[instance]["place"]
        width, height = self.masters[self.master(instance)]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2

    def box(self, instance):
        x, y = self.centre(instance)
        width, height = self.masters[self.master(instance)]["size"]
        if self.components[instance]["place"][3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x - width / 2, y - height / 2, x + width / 2, y + height / 2

    def driver(self, net):
        for instance, pin in self.nets[net]:
            if instance == "PIN":
                if self.ports.get(pin) == "INPUT":
                    return "PIN", pin
                continue
            lef = self.masters[self.master(instance)]["pins"].get(pin)
            if lef and lef["direction"] == "OUTPUT":
                return instance, pin
        raise SystemExit(f"net {net} has no driver")

    def source(self, net):
        """The pin that drives a net through repeaters, and whether the net is its inverse."""
        inverted = 0
        while True:
            instance, pin = self.driver(net)
            if instance == "PIN" or not self.kind(instance).startswith(REPEATERS):
                return (instance, pin), inverted
            inverted ^= self.kind(instance).startswith("INV")
            net = self.net(instance, "A")

    def copies(self, origin, inverted):
        return [net for net in self.nets if net in self.pins_nets() and self.source_cached(net) == (origin, inverted)]

    def pins_nets(self):
        if not hasattr(self, "_signal"):
            self._signal = {net for net, terms in self.nets.items() if terms}
        return self._signal

    def source_cached(self, net):
        if not hasattr(self, "_sources"):
            self._sources = {}
        if net not in self._sources:
            try:
                self._sources[net] = self.source(net)
            except SystemExit:
                self._sources[net] = None
        return self._sources[net]

    def nearest_copy(self, origin, inverted, point):
        """The net carrying origin (inverted or not) that has a pin nearest to point."""
        best = None
        for net in self.copies(origin, inverted):
            for instance, _ in self.nets[net]:
                if instance == "PIN":
                    continue
                x, y = self.centre(instance)
                distance = abs(x - point[0]) + abs(y - point[1])
                if best is None or distance < best[0]:
                    best = (distance, net)
        if best is None:
            raise SystemExit(f"no net carries {origin[0]}/{origin[1]}{' inverted' if inverted else ''}")
        return best[1]

    def evaluate(self, net, values):
        """The value of a net from the register outputs given in values, through the cells of FUNCTIONS."""
        if net in values:
            return values[net]
        instance, _ = self.driver(net)
        kind = self.kind(instance)
        if kind not in FUNCTIONS:
            raise SystemExit(f"{instance} ({self.master(instance)}) on {net}: not a cell the check evaluates")
        inputs = {pin: self.evaluate(input_net, values) for pin, input_net in self.pins[instance].items()
                  if pin in ("A", "B", "C", "D")}
        return FUNCTIONS[kind](inputs)


def verify_decode(layout, net, bits, wanted, what):
    """net must be 1 exactly when read_address[bits] equals wanted, from the registers' QN."""
    outputs = {bit: layout.net(f"u_regfile.read_address[{bit}]$_DFFE_PP_", "QN") for bit in bits}
    for values in itertools.product((0, 1), repeat=len(bits)):
        address = sum(value << bit for value, bit in zip(values, bits))
        given = {outputs[bit]: 1 - value for bit, value in zip(bits, values)}
        if layout.evaluate(net, given) != int(address == wanted):
            raise SystemExit(f"{net} is not {what}: it reads {1 - int(address == wanted)} at address bits {address:#x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="release 2.2's routed DEF")
    parser.add_argument("--plan", required=True, help="release 2.2's spare plan")
    parser.add_argument("--chains", required=True, help="release 2.2's chain order")
    parser.add_argument("--source", required=True, help="how the layout was made, for the list's first line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--registers", required=True, help="where to write each used spare flop's RTL register")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    layout = Layout(arguments.layout, arguments.lef_dir)
    spares, groups = read_plan(arguments.plan, layout.masters)
    chains = json.load(open(arguments.chains))["chains"]
    rows = []
    used = set()
    notes = []
    flag_registers = []

    def connect(instance, pin, net):
        was = layout.pins.get(instance, {}).get(pin, "")
        rows.append((instance, pin, net, was))

    # Reach is kept kind by kind, as the spare check judges a changed layout:
    # every register within REACH of a group that still holds the kind unused.
    registers = [name for name, component in layout.components.items()
                 if component["master"].startswith("SDFH") and name not in spares and not name.startswith("spare_g")]
    points = numpy.array([layout.centre(name) for name in registers])
    names = sorted(groups)
    centres = {}
    for group in names:
        boxes = [layout.box(name) for name in groups[group]["members"]]
        centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    sites = numpy.array([centres[group] for group in names])
    reach = numpy.abs(points[:, None, 0] - sites[None, :, 0]) + numpy.abs(points[:, None, 1] - sites[None, :, 1])

    def free(group, kind):
        return [name for name in groups[group]["members"] if spares[name]["kind"] == kind and name not in used]

    def reach_kept(kind, taken):
        holders = [column for column, group in enumerate(names) if len(free(group, kind)) > (group == taken)]
        return bool(holders) and float(reach[:, holders].min(axis=1).max()) <= REACH + 1e-6

    def distance(point, group):
        x, y = centres[group]
        return abs(x - point[0]) + abs(y - point[1])

    def use(role, served, inputs, output, first=None, needed=True):
        """A spare for role, from first or the nearest group to the register served, in a form that keeps reach."""
        point = layout.centre(served)
        order = sorted((group for group in names if distance(point, group) <= REACH), key=lambda group: distance(point, group))
        if first:
            if first not in order:
                raise SystemExit(f"group {first} lies beyond {REACH:g} um of {served}")
            order.remove(first)
            order.insert(0, first)
        for group in order:
            for kind, pins in FORMS[role]:
                if free(group, kind) and reach_kept(kind, group):
                    instance = free(group, kind)[0]
                    used.add(instance)
                    for pin, letter in pins.items():
                        connect(instance, pin, inputs[letter])
                    if output:
                        connect(instance, OUTPUT.get(kind, "Y"), output)
                    return instance, group
        if needed:
            raise SystemExit(f"no group within {REACH:g} um of {served} has a spare for {role} that keeps the reach")
        return None, None

    # the decodes that the new read terms take, checked against the address they stand for
    status_origin = ("_096991_", "Y")
    verify_decode(layout, "_040071_", range(6), 0x04, "the STATUS offset select")
    id_select = "_040034_"
    verify_decode(layout, id_select, range(12), 0x000, "the ID address select")

    scan_origin = ("PIN", "scan_en")
    chain_of = {}
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            chain_of[flop] = (chain["index"], position)
    core_chains = [chain for chain in chains if chain["domain"] == "clk_core"]
    shortest = min(len(chain["flops"]) for chain in core_chains)
    open_chains = {chain["index"] for chain in core_chains if len(chain["flops"]) == shortest}
    FORMS["flop"] = [("flop_core", {})]

    for lane in range(LANES):
        prefix = f"lanes[{lane}].u_lane"
        decode = f"{prefix}.u_d6.out_lock_lost$_SDFF_PP0_"
        previous = f"{prefix}.enabled_previous$_SDFF_PP0_"
        enabled = f"{prefix}.enabled$_SDFF_PP0_"
        reset = f"{prefix}.u_reset.reset_out_n$_DFF_P_"
        net = {key: f"lock_lost_{lane}{suffix}" for key, suffix in
               (("flag", ""), ("flag_n", "_n"), ("idle", "_idle"), ("drop", "_drop"), ("next", "_next"), ("sample", "_sample"),
                ("selected_n", "_selected_n"), ("old_n", "_old_n"), ("scan_in", "_scan_in"))}

        # Synthesis keeps every register in its own polarity, and the scan
        # flops give only QN, so QN is the register inverted.
        for register in (decode, previous, enabled, reset):
            if not layout.master(register).startswith("SDFH"):
                raise SystemExit(f"{register} is a {layout.master(register)}, not a scan flop with QN alone")

        # the previous-enable register's D is the enable with the unit reset
        next_previous = layout.net(previous, "D")
        gate, _ = layout.driver(next_previous)
        found = sorted(layout.source(layout.net(gate, pin)) for pin in ("A", "B"))
        expected = sorted([((enabled, "QN"), 1), ((reset, "QN"), 1)])
        if layout.kind(gate) != "AND2" or found != expected:
            raise SystemExit(f"{next_previous} is not the enable with the unit reset: {gate} {found}")

        # the flag, beside the lane's lock-lost register: set by the loss, held,
        # and dropped in the first enabled cycle or by the unit reset
        flag, group = use("flop", decode, {}, None)
        flag_registers.append((flag, f"{prefix}.status_lock_lost"))
        where = centres[group]
        use("and", decode, {"x": net["flag_n"], "y": layout.net(decode, "QN")}, net["idle"], group)
        use("and_or", decode, {"x": next_previous, "y": layout.net(previous, "QN"),
                               "z": layout.nearest_copy((reset, "QN"), 0, where)}, net["drop"], group)
        use("nor", decode, {"x": net["idle"], "y": net["drop"]}, net["next"], group)
        connect(flag, "D", net["next"])
        connect(flag, "QN", net["flag_n"])
        use("not", decode, {"x": net["flag_n"]}, net["flag"], group)

        # the flop joins the nearest of the shorter clk_core chains, after its nearest flop there
        candidates = [name for name, (index, position) in chain_of.items()
                      if index in open_chains and position + 1 < len(chains[index]["flops"])]
        before = min(candidates, key=lambda name: sum(abs(a - b) for a, b in zip(layout.centre(name), layout.centre(flag))))
        index, position = chain_of[before]
        after = chains[index]["flops"][position + 1]
        open_chains.discard(index)
        # The hop into the flag crosses from the chain's leaf to the flag's,
        # and a delay cell of the group holds it at FF in shift.
        hop = layout.net(after, "SI")
        use("delay", decode, {"x": hop}, net["scan_in"], group)
        connect(flag, "SI", net["scan_in"])
        connect(after, "SI", net["flag_n"])
        connect(flag, "SE", layout.nearest_copy(scan_origin, 0, layout.centre(flag)))

        # the status read: bit 3 of the lane's sample, under the STATUS select
        sample = f"u_regfile.core_sample[{lane}][3]$_DFFE_PP_"
        read_group = min(names, key=lambda group: distance(layout.centre(sample), group))
        old_term = layout.net(sample, "D")
        term, read_group = use("and_or", sample, {"x": net["flag"], "y": layout.nearest_copy(status_origin, 0, centres[read_group]),
                                                  "z": old_term}, net["sample"], needed=False)
        if term is None:
            # A group that alone reaches some registers keeps one of each kind:
            # the select is taken into the flag's group, and the sample group
            # gives a NAND2 and an inverter, of which it holds two each.
            _, select_group = use("nand", decode, {"x": net["flag"], "y": layout.nearest_copy(status_origin, 0, where)},
                                  net["selected_n"], group)
            _, read_group = use("not", sample, {"x": old_term}, net["old_n"])
            term, _ = use("nand", sample, {"x": net["selected_n"], "y": net["old_n"]}, net["sample"], read_group)
            notes.append(f"lane {lane}: select term in {select_group}")
        connect(sample, "D", net["sample"])

        notes.append(f"lane {lane}: flag {flag} in {group} ({distance(layout.centre(decode), group):.1f} um from the lock-lost "
                     f"register), chain {index} after {before}, read term {term} in {read_group} "
                     f"({distance(layout.centre(sample), read_group):.1f} um from core_sample[{lane}][3])")

    # the version's low bit: the ID select added to bit 8 of the answer
    answer = "u_regfile.axi_rdata[8]$_DFFE_PP_"
    version, version_group = use("or", answer, {"x": layout.net(answer, "D"), "y": id_select}, "id_version_low")
    connect(answer, "D", "id_version_low")
    notes.append(f"version bit: {version} in {version_group} ({distance(layout.centre(answer), version_group):.1f} um from "
                 f"axi_rdata[8])")
    for kind in sorted({spares[name]["kind"] for name in spares}):
        holders = [column for column, group in enumerate(names) if free(group, kind)]
        notes.append(f"reach of {kind}: worst {float(reach[:, holders].min(axis=1).max()):.2f} um")

    # spares first appear tied, as the plan ties them
    for instance, pin, net, was in rows:
        if not was and instance in spares and pin not in ("Y", "QN"):
            raise SystemExit(f"{instance}/{pin} is on no net in the layout")

    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by four_lanes_1100mhz_lock_lost/make_changes.py from {arguments.source}\n")
        handle.write("instance,pin,net,was\n")
        for instance, pin, net, was in rows:
            handle.write(f"{escaped(instance)},{pin},{escaped(net)},{escaped(was)}\n")
    with open(arguments.registers, "w") as handle:
        handle.write(f"# generated by four_lanes_1100mhz_lock_lost/make_changes.py from {arguments.source}\n")
        handle.write("instance,register\n")
        for instance, register in flag_registers:
            handle.write(f"{instance},{register}\n")
    for note in notes:
        print(note)
    print(f"change list: {len(rows)} pins, {len(used)} spares, written to {arguments.out}")


if __name__ == "__main__":
    main()
