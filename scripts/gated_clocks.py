#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# macro clock pins, each with the access enable that its edge acts on
MACRO_PORTS = {
    "fakeregfile_128x64": [("wclk", "wen_in"), ("rclk", "ren_in")],
    "fakeregfile_64x64": [("wclk", "wen_in"), ("rclk", "ren_in")],
    "fakeram7_64x256": [("clk", "ce_in")],
}
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"^(BUFx\w+|HB\dxp67|INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)")
MONITOR = "sde_gated_clocks_monitor"
COLUMNS = ["instance", "pin", "clock", "root_edges", "gated_edges", "enabled_cycles", "shut_accesses"]
IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"


def fail(message):
    print(f"FAIL gated clocks: {message}")
    return 1


def without_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    """A name as the monitor writes it: escaped names keep the space that ends them."""
    return name + " " if name.startswith("\\") else name


def port_directions(paths):
    """Output pins of every module that the models define."""
    declaration = re.compile(r"\b(input|output|inout)\b((?:\s*(?:wire|reg|logic|signed)\b)*\s*(?:\[[^\]]*\])?\s*)"
                             r"((?:[\w$]+\s*,\s*(?!input\b|output\b|inout\b))*[\w$]+)")
    outputs = {}
    for path in paths:
        text = without_comments(open(path).read())
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for kind, _, declared in declaration.findall(module.group(2)):
                if kind == "output":
                    names.update(name.strip() for name in declared.split(","))
            outputs[module.group(1)] = names
    return outputs


def modules_in(path):
    return set(re.findall(r"^\s*module\s+(\w+)", without_comments(open(path).read()), re.M))


class Netlist:
    def __init__(self, path, outputs):
        text = without_comments(open(path).read())
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            raise ValueError(f"{path} holds {len(modules)} modules, not one flat module")
        header = text.index(");", text.index("module")) + 2
        body = text[header:text.rindex("endmodule")]
        self.ports = {"input": set(), "output": set()}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.unknown = set()
        statements = [statement.strip() for statement in body.split(";")]
        for statement in statements:
            words = statement.split(None, 1)
            if words and words[0] in ("input", "output", "inout", "wire"):
                self.declare(words[0], statement)
        for statement in statements:
            if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire"):
                continue
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                for target, source in zip(self.bits(match.group(1)), self.bits(match.group(2))):
                    self.driver[target] = (None, source)
                continue
            match = re.match(rf"(\S+)\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: cannot read the statement {statement[:80]}")
            master, name = match.group(1), match.group(2)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
                pins[pin] = self.bits(expression)
            self.instances[name] = (master, pins)
            if master not in outputs:
                self.unknown.add(master)
                continue
            for pin in outputs[master] & set(pins):
                for net in pins[pin]:
                    self.driver[net] = (name, pin)

    def declare(self, kind, statement):
        match = re.match(rf"\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        for name in re.findall(IDENTIFIER, match.group(3)):
            if match.group(1) is not None:
                self.widths[name] = (int(match.group(1)), int(match.group(2)))
            if kind in self.ports:
                if match.group(1) is None:
                    self.ports[kind].add(name)
                else:
                    self.ports[kind].update(f"{name}[{bit}]" for bit in self.span(*self.widths[name]))

    @staticmethod
    def span(first, last):
        step = -1 if first >= last else 1
        return range(first, last + step, step)

    def bits(self, expression):
        """The nets of a connection, most significant first; constants stay as written."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            items = re.findall(r"\\\S+(?:\s*\[[^\]]*\])?|[^,{}\s]+(?:\s*\[[^\]]*\])?", expression[1:-1])
            return [bit for item in items for bit in self.bits(item)]
        match = re.match(rf"({IDENTIFIER})\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$", expression)
        if not match or "'" in expression:
            return [expression]
        name, first, last = match.groups()
        if first is None:
            if name in self.widths:
                return [f"{name}[{bit}]" for bit in self.span(*self.widths[name])]
            return [name]
        if last is None:
            return [f"{name}[{first}]"]
        return [f"{name}[{bit}]" for bit in self.span(int(first), int(last))]

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def through_repeaters(self, net):
        """The net at the head of a chain of buffers and inverters, the chain's inversion and its length."""
        inverted = False
        repeaters = 0
        for _ in range(1024):
            name, pin = self.driver.get(net, (None, None))
            if name is None and pin is not None:
                net = pin
                continue
            if name is None or not (REPEATER.match(self.instances[name][0]) and pin == "Y"):
                break
            inverted ^= bool(INVERTER.match(self.instances[name][0]))
            net = self.net(name, "A")
            repeaters += 1
        return net, inverted, repeaters

    def source(self, net):
        name, pin = self.driver.get(net, (None, None))
        if net in self.ports["input"]:
            return f"the input {net}"
        if name is None:
            return f"{net}, which nothing drives"
        return f"{plain(name)}/{pin} ({self.instances[name][0]})"


def find_pins(netlist, clocks):
    """Every macro clock pin with its gate and root clock, and the faults found on the way."""
    pins = []
    faults = []
    for name, (master, _) in sorted(netlist.instances.items(), key=lambda item: plain(item[0])):
        for clock_pin, enable_pin in MACRO_PORTS.get(master, []):
            label = f"{plain(name)}/{clock_pin}"
            net = netlist.net(name, clock_pin)
            if net is None or not netlist.net(name, enable_pin):
                faults.append(f"{label}: the pin or its enable {enable_pin} is not connected to one net")
                continue
            # the tree builder may buffer a gate's output
            head, inverted, buffers = netlist.through_repeaters(net)
            gate, gate_pin = netlist.driver.get(head, (None, None))
            if gate is None or not CLOCK_GATE.match(netlist.instances[gate][0]) or gate_pin != "GCLK":
                faults.append(f"{label}: no clock gate drives the pin, {netlist.source(head)} does")
                continue
            if inverted:
                faults.append(f"{label}: {plain(gate)} reaches the pin inverted")
                continue
            root, inverted, _ = netlist.through_repeaters(netlist.net(gate, "CLK"))
            if root not in clocks:
                faults.append(f"{label}: the clock of {plain(gate)} comes from {netlist.source(root)}, no clock input")
                continue
            if inverted:
                faults.append(f"{label}: {plain(gate)} takes {root} inverted")
                continue
            # shift and capture need every gate open under scan_en alone
            test, inverted, _ = netlist.through_repeaters(netlist.net(gate, "SE"))
            if test != "scan_en" or inverted:
                faults.append(f"{label}: the test enable of {plain(gate)} comes from "
                              f"{'an inverted ' if inverted else ''}{netlist.source(test)}, not scan_en")
                continue
            pins.append({"instance": name, "pin": clock_pin, "enable": enable_pin, "gate": gate, "clock": root,
                         "buffers": buffers})
    return pins, faults


def write_monitor(path, pins, clocks, dut):
    header = "\\t".join(COLUMNS)
    lines = [f"module {MONITOR};", "",
             f"  int root_edges [{len(clocks)}];",
             f"  int gated_edges [{len(pins)}];",
             f"  int enabled_cycles [{len(pins)}];",
             f"  int shut_accesses [{len(pins)}];", "",
             "  // root clocks"]
    for index, clock in enumerate(clocks):
        lines.append(f"  always @(posedge {dut}.{clock}) if ({dut}.{clock} === 1'b1) root_edges[{index}]++;")
    lines += ["",
              "  // Edges are counted where a pin arrives at 1, so an unknown clock before",
              "  // reset counts none. Enables are sampled at the root's falling edge,",
              "  // where the zero-delay netlist has settled."]
    for index, pin in enumerate(pins):
        macro = f"{dut}.{reference(pin['instance'])}"
        gate = f"{dut}.{reference(pin['gate'])}"
        clock = f"{macro}.{pin['pin']}"
        enable = f"{macro}.{pin['enable']}"
        lines += ["",
                  f"  // {plain(pin['instance'])}/{pin['pin']}",
                  f"  always @(posedge {clock}) if ({clock} === 1'b1) gated_edges[{index}]++;",
                  f"  always @(negedge {dut}.{pin['clock']}) begin",
                  f"    if ({enable} === 1'b1) enabled_cycles[{index}]++;",
                  f"    if ({enable} === 1'b1 && ({gate}.ENA | {gate}.SE) !== 1'b1) shut_accesses[{index}]++;",
                  "  end"]
    lines += ["",
              "  final begin",
              "    string path;",
              "    int file;",
              "    if (!$value$plusargs(\"gated_clocks=%s\", path)) path = \"gated_clocks.tsv\";",
              "    file = $fopen(path, \"w\");",
              f"    $fwrite(file, \"{header}\\n\");"]
    for index, pin in enumerate(pins):
        root = clocks.index(pin["clock"])
        lines.append(f"    $fwrite(file, \"{plain(pin['instance'])}\\t{pin['pin']}\\t{pin['clock']}\\t%0d\\t%0d\\t%0d\\t%0d\\n\", "
                     f"root_edges[{root}], gated_edges[{index}], enabled_cycles[{index}], shut_accesses[{index}]);")
    lines += ["    $fclose(file);", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def prepare(arguments):
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    design = json.load(open(arguments.design))
    bench = design["bench"]
    clocks = [clock["port"] for clock in design["clocks"]]
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    models = [os.path.abspath(path) for path in arguments.models]
    outputs = port_directions(models)
    try:
        netlist = Netlist(arguments.netlist, outputs)
    except (OSError, ValueError) as error:
        return fail(f"cannot read the netlist: {error}")
    if netlist.unknown:
        return fail(f"no simulation model for {', '.join(sorted(netlist.unknown))}")
    missing = [clock for clock in clocks if clock not in netlist.ports["input"]]
    if missing:
        return fail(f"the netlist has no clock input {', '.join(missing)}")

    macros = [name for name, (master, _) in netlist.instances.items() if master in MACRO_PORTS]
    if not macros:
        return fail(f"{arguments.netlist} holds none of the macros {', '.join(MACRO_PORTS)}")
    pins, faults = find_pins(netlist, clocks)
    for fault in faults:
        print(f"gated clocks: FAULT {fault}")
    if faults:
        return fail(f"{len(faults)} of {len(pins) + len(faults)} macro clock pins have no traceable clock gate "
                    f"in {arguments.netlist}")
    for pin in pins:
        buffers = f"{pin['buffers']} buffer{'' if pin['buffers'] == 1 else 's'}"
        print(f"gated clocks: {plain(pin['instance'])}/{pin['pin']} behind {plain(pin['gate'])} and {buffers} "
              f"on {pin['clock']}, access enable {pin['enable']}")

    # the bench's own files, less the models that the cells already hold
    defined = set(outputs)
    sources = []
    for path in bench["files"]:
        if modules_in(path) and modules_in(path) <= defined:
            print(f"gated clocks: {path} left out, the cell models define its modules")
            continue
        sources.append(os.path.abspath(path))
    run = [entry for entry in bench["plusargs"] if entry.split()[0] == f"+test={arguments.test}"]
    if len(run) != 1:
        return fail(f"{arguments.design} has {len(run)} bench runs named {arguments.test}")

    write_monitor(os.path.join(out, "monitor.sv"), pins, clocks, f"{bench['top']}.{arguments.dut}")
    with open(os.path.join(out, "files.f"), "w") as files:
        for directory in bench.get("inc", []):
            files.write(f"+incdir+{os.path.abspath(directory)}\n")
        for path in models + [os.path.abspath(arguments.netlist)] + sources + [os.path.join(out, "monitor.sv")]:
            files.write(path + "\n")
        files.write("\n".join(run[0].split()) + "\n")
        # the bench derives clk_cfg from clk_core's period
        files.write(f"+period_ns={periods['clk_core']}\n+gated_clocks={out}/counts.tsv\n")
    with open(os.path.join(out, "tops.txt"), "w") as tops:
        tops.write(f"{bench['top']}\n{MONITOR}\n")
    with open(os.path.join(out, "timescale.txt"), "w") as timescale:
        timescale.write(bench["timescale"] + "\n")
    expected = [{key: plain(value) if key in ("instance", "gate") else value for key, value in pin.items()}
                for pin in pins]
    json.dump({"netlist": os.path.abspath(arguments.netlist), "test": arguments.test, "pins": expected},
              open(os.path.join(out, "pins.json"), "w"), indent=1)
    print(f"gated clocks: {len(pins)} clock pins on {len(macros)} macros, each behind a clock gate; "
          f"bench run +test={arguments.test}")
    return 0


def read_counts(path, expected):
    """Rows by pin, and the faults of the file."""
    rows = {}
    faults = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return rows, [f"the simulation wrote no counts ({error.strerror}: {path})"]
    if not lines:
        return rows, [f"{path} is empty"]
    if lines[0].split("\t") != COLUMNS:
        faults.append(f"{path}: the header reads {lines[0][:80]!r}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not all(field.isdigit() for field in fields[3:]):
            faults.append(f"{path} line {number} cannot be read: {line[:80]!r}")
            continue
        key = f"{fields[0]}/{fields[1]}"
        if key in rows:
            faults.append(f"{path} line {number}: a second row for {key}")
        rows[key] = {"clock": fields[2], **{column: int(field) for column, field in zip(COLUMNS[3:], fields[3:])}}
    if len(rows) != len(expected):
        faults.append(f"{path} holds {len(rows)} pins, the netlist {len(expected)}")
    return rows, faults


def verdict(row):
    if row["root_edges"] == 0:
        return "FAIL no root clock edges"
    if row["gated_edges"] >= row["root_edges"]:
        return "FAIL the gate never shuts"
    # One edge of allowance: every clock starts low, so the first rising edge
    # has no earlier falling edge at which a known enable was sampled.
    if row["gated_edges"] > row["enabled_cycles"] + 1:
        return f"FAIL {row['gated_edges'] - row['enabled_cycles']} more edges than accesses"
    if row["shut_accesses"]:
        return f"FAIL {row['shut_accesses']} accesses find the gate shut"
    return "PASS"


def check(arguments):
    out = arguments.out
    try:
        expected = json.load(open(os.path.join(out, "pins.json")))
    except (OSError, ValueError) as error:
        return fail(f"no pin list from the preparation ({error})")
    pins = expected["pins"]
    faults = []
    log = arguments.log or os.path.join(out, "simulation.log")
    try:
        passed = any(line.startswith("BENCH PASS") for line in open(log))
    except OSError:
        passed = False
    if not passed:
        faults.append(f"the bench run +test={expected['test']} did not pass ({log})")
    rows, file_faults = read_counts(arguments.counts or os.path.join(out, "counts.tsv"), pins)
    faults += file_faults

    width = max(len(f"{pin['instance']}/{pin['pin']}") for pin in pins)
    print(f"{'macro clock pin':{width}s}  clock     root  gated   share  enabled    duty  verdict")
    failed = []
    missing = []
    shares = []
    for pin in pins:
        key = f"{pin['instance']}/{pin['pin']}"
        row = rows.pop(key, None)
        if row is None:
            missing.append(key)
            print(f"{key:{width}s}  {pin['clock']:8s}  FAIL no row in the counts")
            continue
        if row["clock"] != pin["clock"]:
            faults.append(f"{key}: counted on {row['clock']}, traced to {pin['clock']}")
        result = verdict(row)
        root = row["root_edges"] or 1
        share = row["gated_edges"] / root
        duty = row["enabled_cycles"] / root
        shares.append(share)
        print(f"{key:{width}s}  {row['clock']:8s} {row['root_edges']:5d} {row['gated_edges']:6d} {share:7.2%} "
              f"{row['enabled_cycles']:8d} {duty:7.2%}  {result}")
        if result != "PASS":
            failed.append(f"{key} ({result[5:]})")
    for key in rows:
        faults.append(f"a row for {key}, which the netlist does not gate")

    for fault in faults:
        print(f"gated clocks: FAULT {fault}")
    if failed or missing or faults:
        parts = []
        if failed:
            parts.append(f"{len(failed)} of {len(pins)} macro clock pins fail: " + "; ".join(failed[:4])
                         + ("; ..." if len(failed) > 4 else ""))
        if missing:
            parts.append(f"{len(missing)} of {len(pins)} pins have no row")
        if faults:
            parts.append(f"{len(faults)} {'faults' if len(faults) > 1 else 'fault'} of the run, the first: {faults[0]}")
        return fail(", ".join(parts) + f" ({expected['netlist']})")
    print(f"PASS gated clocks: {len(pins)} macro clock pins, each clocked only for its accesses, "
          f"{min(shares):.2%} to {max(shares):.2%} of root edges ({expected['netlist']})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare", help="find each macro clock pin's gate and write the monitor and the file list")
    first.add_argument("--netlist", required=True)
    first.add_argument("--design", required=True, help="the design description with the bench")
    first.add_argument("--models", nargs="+", required=True, help="simulation models of the cells and macros")
    first.add_argument("--test", default="workload")
    first.add_argument("--dut", default="dut", help="the design's instance in the bench")
    first.add_argument("--out", required=True)
    second = steps.add_parser("check", help="judge the counts of the run")
    second.add_argument("--out", required=True)
    second.add_argument("--counts", help="default: counts.tsv in the output folder")
    second.add_argument("--log", help="default: simulation.log in the output folder")
    arguments = parser.parse_args()
    return {"prepare": prepare, "check": check}[arguments.step](arguments)


if __name__ == "__main__":
    sys.exit(main())
