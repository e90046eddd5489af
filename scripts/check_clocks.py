#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

from report import Report

MEAN_INSERTION = 260.0
MAX_INSERTION = 350.0
MAX_SKEW = 80.0
CFG_BALANCE = 20.0
SCHEDULE_TOLERANCE = 25.0
EARLIEST_OFFSET = -60.0
LATEST_OFFSET = 90.0
COLUMNS = ["instance", "pin", "kind", "clock"]
KINDS = {"register", "macro"}
# R3's state (phase and sample time) and H2's last level
LOOP_REGISTERS = re.compile(r"^lanes\[\d+\]\.u_lane\.(u_r3\.(phase_q|beat_q)|u_h2\.level_q)(\[\d+\])?(\$\S*)?$")


class InputError(Exception):
    pass


def read_arrivals(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the arrivals: {error}")
    if not lines:
        raise InputError(f"{path} is empty")
    columns = COLUMNS + [f"arrival_{corner}_ps"]
    header = lines[0].split("\t")
    if header != columns:
        raise InputError(f"{path} line 1: columns {header}, expected {columns}")
    sinks = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
        row = dict(zip(header, fields))
        if row["kind"] not in KINDS:
            raise InputError(f"{path} line {number}: kind {row['kind']!r}, expected register or macro")
        if not row["instance"] or not row["pin"] or not row["clock"]:
            raise InputError(f"{path} line {number}: empty instance, pin or clock")
        arrival = row[columns[-1]]
        if arrival == "-":
            arrival = None
        else:
            try:
                arrival = float(arrival)
            except ValueError:
                raise InputError(f"{path} line {number}: arrival {arrival!r} is not a number")
            if not math.isfinite(arrival):
                raise InputError(f"{path} line {number}: arrival {arrival!r} is not finite")
        sinks.append({"instance": row["instance"], "pin": row["pin"], "kind": row["kind"],
                      "clock": None if row["clock"] == "-" else row["clock"], "arrival": arrival,
                      "fast": None, "line": number})
    return sinks


def add_fast(sinks, fast_sinks, path):
    # The fast corner comes from a session of its own, so its lines are
    # paired with the slow ones by sink and clock.
    fast = {(s["instance"], s["pin"], s["clock"]): s for s in fast_sinks}
    for sink in sinks:
        key = (sink["instance"], sink["pin"], sink["clock"])
        if key not in fast:
            raise InputError(f"{path}: no line for {key[0]}/{key[1]} on {key[2] or 'no clock'}")
        sink["fast"] = fast.pop(key)["arrival"]
    if fast:
        instance, pin, clock = next(iter(fast))
        raise InputError(f"{path} line {fast[instance, pin, clock]['line']}: {instance}/{pin} on {clock or 'no clock'} "
                         f"is not in the slow corner's arrivals")


def read_schedule(path):
    try:
        text = open(path, newline="").read()
    except OSError as error:
        raise InputError(f"cannot read the schedule: {error}")
    rows = list(csv.reader(text.splitlines()))
    if not rows or [cell.strip() for cell in rows[0]] != ["instance", "offset_ps", "reason"]:
        raise InputError(f"{path} line 1: the header must be instance,offset_ps,reason")
    schedule = []
    for number, row in enumerate(rows[1:], start=2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != 3:
            raise InputError(f"{path} line {number}: {len(row)} fields, expected 3 (quote a reason that holds commas)")
        pattern, offset, reason = (cell.strip() for cell in row)
        if not pattern:
            raise InputError(f"{path} line {number}: no instance pattern")
        try:
            offset = float(offset)
        except ValueError:
            raise InputError(f"{path} line {number}: offset {offset!r} is not a number")
        if not math.isfinite(offset):
            raise InputError(f"{path} line {number}: offset {offset} is not finite")
        schedule.append({"pattern": pattern, "offset": offset, "reason": reason, "line": number,
                         "match": glob_to_regex(pattern)})
    return schedule


def glob_to_regex(pattern):
    # Only * and ? are wildcards. Brackets are literal, since they stand in
    # every bus and generate index of the instance names.
    parts = []
    for character in pattern:
        parts.append(".*" if character == "*" else "." if character == "?" else re.escape(character))
    return re.compile("^" + "".join(parts) + "$")


def matches(row, sink):
    return bool(row["match"].match(sink["instance"]))


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="sink arrivals written by the clock report")
    parser.add_argument("--arrivals-ff", required=True, help="the same sinks' arrivals at FF, from a session of their own")
    parser.add_argument("--schedule", required=True, help="the skew schedule, instance,offset_ps,reason")
    parser.add_argument("--groups", help="write the schedule's rows against the routed arrivals as CSV here")
    arguments = parser.parse_args()

    try:
        sinks = read_arrivals(arguments.arrivals, "ss")
        add_fast(sinks, read_arrivals(arguments.arrivals_ff, "ff"), arguments.arrivals_ff)
        schedule = read_schedule(arguments.schedule)
    except InputError as error:
        print(f"clock check: {error}", file=sys.stderr)
        return 2
    report = Report()

    # sinks
    problems = []
    seen = {}
    for sink in sinks:
        key = (sink["instance"], sink["pin"])
        if key in seen:
            problems.append(f"{key[0]}/{key[1]} is on {seen[key]} and {sink['clock']}")
        seen[key] = sink["clock"]
        if sink["clock"] is None:
            problems.append(f"{key[0]}/{key[1]} has no clock")
        elif sink["arrival"] is None:
            problems.append(f"{key[0]}/{key[1]} has no arrival on {sink['clock']}")
        elif sink["fast"] is None:
            problems.append(f"{key[0]}/{key[1]} has no arrival on {sink['clock']} at FF")
    clocks = sorted({sink["clock"] for sink in sinks if sink["clock"]})
    counts = []
    for clock in clocks:
        registers = len([s for s in sinks if s["clock"] == clock and s["kind"] == "register"])
        macros = len([s for s in sinks if s["clock"] == clock and s["kind"] == "macro"])
        counts.append(f"{clock} {registers} registers and {macros} macro pins")
    if "clk_core" not in clocks:
        problems.append("no sink on clk_core")
    report.item("sinks", problems, f"{len(sinks)} clock sinks: " + ", ".join(counts))
    timed = [sink for sink in sinks if sink["clock"] and sink["arrival"] is not None]

    # schedule table
    problems = []
    owner = {}
    for row in schedule:
        label = f"line {row['line']} {row['pattern']}"
        if not EARLIEST_OFFSET <= row["offset"] <= LATEST_OFFSET:
            problems.append(f"{label}: offset {row['offset']:+.1f} ps is outside {EARLIEST_OFFSET:+.0f} to {LATEST_OFFSET:+.0f} ps")
        if not row["reason"]:
            problems.append(f"{label}: no reason")
        row["sinks"] = [sink for sink in sinks if matches(row, sink)]
        if not row["sinks"]:
            problems.append(f"{label}: matches no clock sink")
        for sink in row["sinks"]:
            name = f"{sink['instance']}/{sink['pin']}"
            if sink["kind"] != "macro" and not LOOP_REGISTERS.match(sink["instance"]):
                problems.append(f"{label}: {name} is neither a loop register nor an SRAM clock pin")
            if id(sink) in owner:
                problems.append(f"{label}: {name} is also scheduled by line {owner[id(sink)]['line']}")
            owner[id(sink)] = row
    report.item("schedule", problems,
                f"{len(schedule)} rows, {len(owner)} scheduled sinks, offsets within {EARLIEST_OFFSET:+.0f} to "
                f"{LATEST_OFFSET:+.0f} ps with a reason, on loop registers and SRAM clock pins only")

    # unscheduled registers by clock
    unscheduled = {}
    for sink in timed:
        if sink["kind"] == "register" and id(sink) not in owner:
            unscheduled.setdefault(sink["clock"], []).append(sink)
    means = {clock: mean([s["arrival"] for s in group]) for clock, group in unscheduled.items()}

    core_sinks = [sink for sink in timed if sink["clock"] == "clk_core"]
    if not core_sinks:
        report.not_checked("clk_core insertion", "no clk_core sink has an arrival")
    else:
        late = sorted([s for s in core_sinks if s["arrival"] > MAX_INSERTION], key=lambda s: -s["arrival"])
        report.item("clk_core insertion", [f"{s['instance']}/{s['pin']} at {s['arrival']:.1f} ps" for s in late],
                    f"latest of {len(core_sinks)} sinks {max(s['arrival'] for s in core_sinks):.1f} ps, "
                    f"at most {MAX_INSERTION:.0f} ps at every sink")

    core = unscheduled.get("clk_core", [])
    if not core:
        for name in ("clk_core insertion mean", "clk_core skew", "clk_cfg balance"):
            report.not_checked(name, "no unscheduled clk_core register has an arrival")
    else:
        core_mean = means["clk_core"]
        report.item("clk_core insertion mean", [] if core_mean <= MEAN_INSERTION else [f"{core_mean:.1f} ps"],
                    f"{core_mean:.1f} ps over {len(core)} unscheduled registers, at most {MEAN_INSERTION:.0f} ps")

        ordered = sorted(core, key=lambda s: s["arrival"])
        earliest, latest = ordered[0], ordered[-1]
        skew = latest["arrival"] - earliest["arrival"]
        problems = []
        if skew > MAX_SKEW:
            problems = [f"latest {s['instance']}/{s['pin']} at {s['arrival']:.1f} ps" for s in ordered[:-4:-1]]
            problems += [f"earliest {s['instance']}/{s['pin']} at {s['arrival']:.1f} ps" for s in ordered[:3]]
        report.item("clk_core skew", problems,
                    f"{skew:.1f} ps ({earliest['arrival']:.1f} to {latest['arrival']:.1f} ps) among unscheduled registers, "
                    f"at most {MAX_SKEW:.0f} ps")

        if "clk_cfg" not in means:
            report.not_checked("clk_cfg balance", "no unscheduled clk_cfg register has an arrival")
        else:
            difference = means["clk_cfg"] - core_mean
            report.item("clk_cfg balance", [] if abs(difference) <= CFG_BALANCE else [f"{difference:+.1f} ps"],
                        f"clk_cfg mean {means['clk_cfg']:.1f} ps over {len(unscheduled['clk_cfg'])} registers, "
                        f"{difference:+.1f} ps from clk_core's, within {CFG_BALANCE:.0f} ps")

    # Arrivals are judged at SS and at FF, because hold is signed off at both.
    fast_means = {}
    for clock, group in unscheduled.items():
        fast = [s["fast"] for s in group if s["fast"] is not None]
        if fast:
            fast_means[clock] = mean(fast)
    corners = [("ss", "arrival", means), ("ff", "fast", fast_means)]
    for corner, field, corner_means in corners:
        suffix = "" if corner == "ss" else f" at {corner.upper()}"

        # scheduled sinks against their clock's mean and offset
        problems = []
        misses = []
        for row in schedule:
            for sink in row["sinks"]:
                if sink[field] is None or sink["clock"] is None:
                    continue
                if sink["clock"] not in corner_means:
                    problems.append(f"{sink['instance']}/{sink['pin']}: {sink['clock']} has no unscheduled register to measure from")
                    continue
                relative = sink[field] - corner_means[sink["clock"]]
                misses.append(relative - row["offset"])
                if abs(relative - row["offset"]) > SCHEDULE_TOLERANCE:
                    problems.append(f"{sink['instance']}/{sink['pin']} at {relative:+.1f} ps from the {sink['clock']} mean, "
                                    f"planned {row['offset']:+.1f} ps")
        inside = len([miss for miss in misses if abs(miss) <= SCHEDULE_TOLERANCE])
        worst = f", worst miss {max(misses, key=abs):+.1f} ps" if misses else ""
        report.item(f"schedule arrivals{suffix}", problems,
                    f"{inside} of {len(owner)} scheduled sinks within {SCHEDULE_TOLERANCE:.0f} ps of their clock's mean "
                    f"plus the offset{worst}")

        # Macro clock pins that the schedule leaves out stay at offset 0, so
        # they are held to the same tolerance from their clock's mean.
        problems = []
        held = 0
        for sink in sinks:
            if sink["kind"] != "macro" or id(sink) in owner or sink["clock"] not in ("clk_core", "clk_cfg"):
                continue
            if sink[field] is None:
                continue
            if sink["clock"] not in corner_means:
                problems.append(f"{sink['instance']}/{sink['pin']}: {sink['clock']} has no unscheduled register to measure from")
                continue
            held += 1
            relative = sink[field] - corner_means[sink["clock"]]
            if abs(relative) > SCHEDULE_TOLERANCE:
                problems.append(f"{sink['instance']}/{sink['pin']} at {relative:+.1f} ps from the {sink['clock']} mean")
        report.item(f"unscheduled SRAM clock pins{suffix}", problems,
                    f"{held} clk_core and clk_cfg macro clock pins outside the schedule within {SCHEDULE_TOLERANCE:.0f} ps "
                    f"of their clock's mean")

    # clk_rd has no limit of its own
    for clock in clocks:
        if clock in ("clk_core", "clk_cfg") or clock not in unscheduled:
            continue
        arrivals = [s["arrival"] for s in unscheduled[clock]]
        report.info(clock, f"mean {mean(arrivals):.1f} ps, skew {max(arrivals) - min(arrivals):.1f} ps "
                    f"({min(arrivals):.1f} to {max(arrivals):.1f} ps) over {len(arrivals)} registers")

    # the fast corner, where the report has it
    for clock in clocks:
        fast = [s["fast"] for s in unscheduled.get(clock, []) if s["fast"] is not None]
        if fast:
            report.info(f"{clock} at FF", f"mean {mean(fast):.1f} ps, skew {max(fast) - min(fast):.1f} ps "
                        f"({min(fast):.1f} to {max(fast):.1f} ps) over {len(fast)} registers")

    # each row of the schedule by clock, against that clock's mean at each corner
    groups = []
    for row in schedule:
        for clock in sorted({sink["clock"] for sink in row["sinks"] if sink["clock"]}):
            entry = {"group": row["pattern"], "clock": clock, "offset_ps": row["offset"],
                     "sinks": len([sink for sink in row["sinks"] if sink["clock"] == clock])}
            for corner, field, corner_means in corners:
                relative = [sink[field] - corner_means[clock] for sink in row["sinks"]
                            if sink["clock"] == clock and sink[field] is not None and clock in corner_means]
                worst = max([value - row["offset"] for value in relative], key=abs, default=None)
                entry.update({
                    f"clock_mean_{corner}_ps": corner_means.get(clock),
                    f"mean_{corner}_ps": mean(relative) if relative else None,
                    f"earliest_{corner}_ps": min(relative, default=None),
                    f"latest_{corner}_ps": max(relative, default=None),
                    f"worst_difference_{corner}_ps": worst,
                    f"within_{corner}": "-" if worst is None else "yes" if abs(worst) <= SCHEDULE_TOLERANCE else "no",
                })
            groups.append(entry)

    print()
    print(f"schedule by group: arrivals from the clock's mean over its unscheduled registers, in ps; "
          f"worst is the largest difference from the offset, against {SCHEDULE_TOLERANCE:.0f} ps")
    heading = f"{'group':40} {'clock':8} {'offset':>6} {'sinks':>5}"
    for corner, _, _ in corners:
        name = corner.upper()
        heading += f"  {name + ' mean':>8} {'earliest':>8} {'latest':>7} {'worst':>6} {'within':>6}"
    print(heading)
    for entry in groups:
        line = f"{entry['group']:40} {entry['clock']:8} {entry['offset_ps']:+6.1f} {entry['sinks']:5d}"
        for corner, _, _ in corners:
            values = [entry[f"{name}_{corner}_ps"] for name in ("mean", "earliest", "latest", "worst_difference")]
            line += "  " + " ".join(f"{'-' if value is None else format(value, '+.1f'):>{width}}"
                                    for value, width in zip(values, (8, 8, 7, 6)))
            line += f" {entry[f'within_{corner}']:>6}"
        print(line)
    print()

    if arguments.groups:
        with open(arguments.groups, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=list(groups[0]) + ["reason"] if groups else ["group"])
            writer.writeheader()
            reasons = {row["pattern"]: row["reason"] for row in schedule}
            for entry in groups:
                writer.writerow({**{key: f"{value:.1f}" if isinstance(value, float) else value for key, value in entry.items()},
                                 "reason": reasons[entry["group"]]})

    print(f"clock check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
