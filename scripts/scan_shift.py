#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import os
import random
import re
import sys

CLOCKS = ["clk_core", "clk_rd", "clk_cfg"]
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"^(BUFx\w+|HB\dxp67|INVx\w+)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "SN", "CON", "rd_out", "rdata_out"}
MACRO_MODELS = ["fakeram7_64x256.v", "fakeregfile_128x64.v", "fakeregfile_64x64.v"]
# the walking one leads every chain's stimulus, pseudo-random bits follow
WALK = 40
EXTRA_CYCLES = 240
SEED = 20260


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    ports = {"input": set(), "output": set()}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            name = plain(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[match.group(1)].add(f"{name}[{bit}]")
            else:
                ports[match.group(1)].add(name)
            continue
        if words[0] in ("wire", "assign"):
            if words[0] == "assign":
                raise SystemExit(f"{path}: assign statements are not expected in a layout netlist: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: cannot read the statement {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            if net.startswith("{"):
                bits = [plain(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            elif net:
                pins[pin] = plain(net)
        instances[plain(match.group(2))] = (match.group(1), pins)
    return ports, instances


class Netlist:
    def __init__(self, ports, instances):
        self.ports = ports
        self.instances = instances
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def reach(self, net):
        """Scan inputs and output ports that a net reaches through repeaters, with the inversions on the way."""
        scan_inputs = []
        outputs = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports["output"]:
                outputs.append((net, parity))
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if pin == "SI" and SCAN_FLOP.match(master):
                    scan_inputs.append((name, parity))
                elif pin == "A" and REPEATER.match(master):
                    stack.append((self.net(name, "Y"), parity ^ master.startswith("INV")))
        return scan_inputs, outputs

    def clock_of(self, flop):
        net = self.net(flop, "CLK")
        for _ in range(64):
            if net in self.ports["input"]:
                return net
            if net not in self.driver:
                break
            name, _pin = self.driver[net]
            master = self.master(name)
            if CLOCK_GATE.match(master):
                net = self.net(name, "CLK")
            elif REPEATER.match(master) and not master.startswith("INV"):
                net = self.net(name, "A")
            else:
                break
        return None


def trace(netlist, index):
    """Follows chain index from scan_in to scan_out; returns the flops, the parity and any fault."""
    net = f"scan_in[{index}]"
    flops = []
    parity = 0
    visited = set()
    while True:
        scan_inputs, outputs = netlist.reach(net)
        scan_outputs = [(port, inverted) for port, inverted in outputs if port.startswith("scan_out[")]
        if len(scan_inputs) > 1:
            found = ", ".join(name for name, _ in scan_inputs[:3])
            return flops, None, f"{net} reaches {len(scan_inputs)} scan inputs ({found}) after {len(flops)} flops"
        if scan_inputs and scan_outputs:
            return flops, None, f"{net} reaches both a scan input and {scan_outputs[0][0]} after {len(flops)} flops"
        if scan_inputs:
            flop, inverted = scan_inputs[0]
            if flop in visited:
                return flops, None, f"the chain loops back to {flop} after {len(flops)} flops"
            visited.add(flop)
            flops.append(flop)
            parity ^= inverted ^ 1
            net = netlist.net(flop, "QN")
            continue
        if flops and len(scan_outputs) == 1 and scan_outputs[0][0] == f"scan_out[{index}]":
            return flops, parity ^ scan_outputs[0][1], None
        ends = ", ".join(port for port, _ in scan_outputs) or "no scan input or scan output"
        return flops, None, f"{net} reaches {ends} after {len(flops)} flops"


def write_cell_models(folder, flow_home):
    # the kit models RVT cells only: LVT and SLVT get copies under their own
    # names, without the primitives that the RVT files already define
    kit = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    os.makedirs(folder, exist_ok=True)
    written = []
    for path in sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v"))):
        text = open(path).read()
        name = os.path.basename(path)[:-2]
        for flavour in ("R", "L", "SL"):
            copy = text
            if flavour != "R":
                copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                copy = re.sub(r"^primitive\b.*?^endprimitive\b", "", copy, flags=re.S | re.M)
            target = os.path.join(folder, f"{name}_{flavour}.v")
            with open(target, "w") as handle:
                handle.write(copy)
            written.append(target)
    return written


def modules_in(paths):
    found = set()
    for path in paths:
        found.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return found


def prepare(arguments):
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    netlist = Netlist(*read_netlist(arguments.netlist))
    description = json.load(open(arguments.chains))["chains"]
    faults = []

    # each chain traced from its ports, against the description
    chains = []
    traced_flops = set()
    for entry in sorted(description, key=lambda item: item["index"]):
        index = entry["index"]
        flops, parity, fault = trace(netlist, index)
        traced_flops.update(flops)
        if fault:
            faults.append(f"chain {index}: {fault}")
        elif flops != entry["flops"]:
            first = next((position for position, (a, b) in enumerate(zip(flops, entry["flops"])) if a != b),
                         min(len(flops), len(entry["flops"])))
            faults.append(f"chain {index}: the netlist's chain of {len(flops)} flops differs from the description's "
                          f"{len(entry['flops'])} at position {first}")
        domains = sorted({str(netlist.clock_of(flop)) for flop in flops})
        if not fault and domains != [entry["domain"]]:
            faults.append(f"chain {index}: flops on {', '.join(domains)}, described as {entry['domain']}")
        if entry["scan_in"] != f"scan_in[{index}]" or entry["scan_out"] != f"scan_out[{index}]":
            faults.append(f"chain {index}: described with the ports {entry['scan_in']} and {entry['scan_out']}")
        chains.append({"index": index, "domain": entry["domain"], "length": len(entry["flops"]),
                       "traced_length": len(flops) if not fault else None, "parity": parity})
    scan_inputs = [port for port in netlist.ports["input"] if port.startswith("scan_in[")]
    if [chain["index"] for chain in chains] != list(range(len(scan_inputs))):
        faults.append(f"the description holds {len(chains)} chains for {len(scan_inputs)} scan inputs")
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    # planned spare flops are tied off and stand on no chain until a change uses them
    if arguments.spares:
        spare_flops = read_spare_flops(arguments.spares)
        absent = sorted(spare_flops - scan_flops)
        if absent:
            faults.append(f"{len(absent)} planned spare flops are not in the netlist, such as {absent[0]}")
        idle = (spare_flops & scan_flops) - traced_flops
        scan_flops -= idle
        print(f"shift: {len(idle)} planned spare flops stand on no chain, as {arguments.spares} plans them")
    if scan_flops - traced_flops:
        left = sorted(scan_flops - traced_flops)
        faults.append(f"{len(left)} of {len(scan_flops)} scan flops lie on no traced chain, such as {left[0]}")

    # stimulus: a walking one in zeros, then pseudo-random bits
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    generator = random.Random(SEED)
    with open(os.path.join(out, "stimulus.mem"), "w") as stimulus, open(os.path.join(out, "domains.mem"), "w") as domains:
        for chain in chains:
            bits = [1 if position == WALK // 2 + chain["index"] % 8 else 0 for position in range(WALK)]
            bits += [generator.getrandbits(1) for _ in range(cycles - WALK)]
            chain["stimulus"] = "".join(str(bit) for bit in bits)
            stimulus.write(chain["stimulus"][::-1] + "\n")
            domains.write(f"{CLOCKS.index(chain['domain'])}\n")

    # models: the kit's cells, the project's macros, the netlist and the bench
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    models = write_cell_models(os.path.join(out, "cells"), arguments.flow_home)
    models += [os.path.join(root, "macros", name) for name in MACRO_MODELS]
    masters = {master for master, _ in netlist.instances.values()}
    missing = sorted(masters - modules_in(models))
    if missing:
        faults.append(f"no simulation model for {', '.join(missing)}")
    with open(os.path.join(out, "files.f"), "w") as files:
        for path in models + [os.path.abspath(arguments.netlist), os.path.join(root, "tb", "sde_shift_tb.sv")]:
            files.write(path + "\n")
        files.write(f"+stimulus={out}/stimulus.mem\n+domains={out}/domains.mem\n+response={out}/response.txt\n+cycles={cycles}\n")

    json.dump({"netlist": os.path.abspath(arguments.netlist), "cycles": cycles, "faults": faults, "chains": chains},
              open(os.path.join(out, "expected.json"), "w"), indent=1)
    lengths = [chain["length"] for chain in chains]
    print(f"shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
          f"{cycles} cycles; faults found by the trace: {len(faults)}")
    for fault in faults:
        print(f"shift: FAULT {fault}")
    if missing:
        return 1
    return 0


def measure(response, stimulus, cycles):
    """The delay and inversion under which the response repeats the stimulus, or None."""
    for delay in range(1, cycles - 16):
        window = response[delay:]
        if "x" in window or "z" in window:
            continue
        shifted = stimulus[:cycles - delay]
        if window == shifted:
            return delay, 0
        if window == shifted.translate(str.maketrans("01", "10")):
            return delay, 1
    return None


def check(arguments):
    out = arguments.out
    expected = json.load(open(os.path.join(out, "expected.json")))
    cycles = expected["cycles"]
    responses = {}
    path = os.path.join(out, "response.txt")
    if not os.path.exists(path):
        print(f"shift: FAIL, the simulation wrote no {path}")
        return 1
    for line in open(path):
        index, bits = line.split()
        responses[int(index)] = bits.lower()[::-1][:cycles]

    failed = list(expected["faults"])
    for chain in expected["chains"]:
        index = chain["index"]
        response = responses.get(index)
        if response is None or len(response) != cycles:
            failed.append(f"chain {index}: no response of {cycles} cycles")
            continue
        found = measure(response, chain["stimulus"], cycles)
        wanted = f"after {chain['length']} cycles" + ("" if chain["parity"] is None else
                                                      [", not inverted", ", inverted"][chain["parity"]])
        if found is None:
            unknown = response[chain["length"]:].count("x")
            failed.append(f"chain {index} ({chain['domain']}, {chain['length']} flops): the stimulus never comes out "
                          f"of scan_out[{index}] ({unknown} unknown bits after {chain['length']} cycles)")
            continue
        delay, inverted = found
        result = f"chain {index:2d} {chain['domain']:8s} comes out after {delay} cycles{', inverted' if inverted else ''}"
        if delay != chain["length"] or (chain["parity"] is not None and inverted != chain["parity"]):
            failed.append(f"{result}, expected {wanted}")
        else:
            print(f"shift: {result}")

    for fault in failed:
        print(f"shift: FAIL {fault}")
    flops = sum(chain["length"] for chain in expected["chains"])
    verdict = "FAIL" if failed else "PASS"
    print(f"shift: {verdict} {len(expected['chains'])} chains, {flops} flops, {cycles} cycles at every chain's own clock, "
          f"faults: {len(failed)} ({expected['netlist']})")
    return 1 if failed else 0


def read_spare_flops(path):
    try:
        rows = [line for line in open(path) if not line.startswith("#")]
    except OSError as error:
        raise SystemExit(f"shift: cannot read the spare plan: {error}")
    reader = csv.DictReader(rows)
    if not reader.fieldnames or not {"instance", "kind"} <= set(reader.fieldnames):
        raise SystemExit(f"shift: {path} has no instance and kind columns")
    return {row["instance"] for row in reader if row["kind"].startswith("flop")}


def order(arguments):
    """Writes the chains' order as traced in a changed netlist, for the chains of the given description."""
    netlist = Netlist(*read_netlist(arguments.netlist))
    description = json.load(open(arguments.chains))["chains"]
    chains = []
    for entry in sorted(description, key=lambda item: item["index"]):
        index = entry["index"]
        flops, _, fault = trace(netlist, index)
        if fault:
            print(f"shift: FAULT chain {index}: {fault}")
            return 1
        domains = sorted({str(netlist.clock_of(flop)) for flop in flops})
        if domains != [entry["domain"]]:
            print(f"shift: FAULT chain {index}: flops on {', '.join(domains)}, described as {entry['domain']}")
            return 1
        added = [flop for flop in flops if flop not in entry["flops"]]
        removed = [flop for flop in entry["flops"] if flop not in flops]
        if added or removed:
            print(f"shift: chain {index} now holds {len(flops)} flops, {len(added)} added ({', '.join(added)}), "
                  f"{len(removed)} removed")
        chains.append({"index": index, "domain": entry["domain"], "scan_in": entry["scan_in"], "scan_out": entry["scan_out"],
                       "length": len(flops), "flops": flops})
    with open(arguments.out, "w") as handle:
        json.dump({"chains": chains}, handle, indent=1)
    print(f"shift: the order of {len(chains)} chains written to {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare", help="trace the chains and write the stimulus and the file list")
    first.add_argument("--netlist", required=True)
    first.add_argument("--chains", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    first.add_argument("--spares", default=os.environ.get("SPARE_PLAN") or None,
                       help="the spare plan, whose flops stand on no chain (default: SPARE_PLAN, which a "
                            "configuration with spares exports)")
    second = steps.add_parser("check", help="compare the recorded response with the stimulus")
    second.add_argument("--out", required=True)
    third = steps.add_parser("order", help="trace the chains of a changed netlist and write their order")
    third.add_argument("--netlist", required=True)
    third.add_argument("--chains", required=True, help="the order before the change")
    third.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return {"prepare": prepare, "check": check, "order": order}[arguments.step](arguments)


if __name__ == "__main__":
    sys.exit(main())
