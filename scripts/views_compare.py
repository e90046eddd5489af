#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys

from report import Report

COLUMNS = ["corner", "mode", "side", "interface", "direction", "check", "port", "clock", "slack_ps"]
SIDES = ("block", "top")
# The top sees each budget from the clock pin, the block from its registers'
# mean arrival, so the difference top - block is expected near this sign
# times that arrival.
SHIFT = {("input", "setup"): 1, ("input", "hold"): -1, ("output", "setup"): -1, ("output", "hold"): 1}


class InputError(Exception):
    pass


def read_session(path, corner, mode, side):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read a session: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path} line 1: the header must be {' '.join(COLUMNS)}")
    ports = {}
    means = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if (row["corner"], row["mode"], row["side"]) != (corner.lower(), mode, side):
            raise InputError(f"{path} line {number}: {row['corner']} {row['mode']} {row['side']}, expected {corner.lower()} {mode} {side}")
        slack = None
        if row["slack_ps"] != "-":
            try:
                slack = float(row["slack_ps"])
            except ValueError:
                raise InputError(f"{path} line {number}: slack {row['slack_ps']!r} is not a number")
            if not math.isfinite(slack):
                raise InputError(f"{path} line {number}: slack {row['slack_ps']!r} is not finite")
        if row["check"] == "mean_arrival":
            if slack is None:
                raise InputError(f"{path} line {number}: no mean arrival for {row['clock']}")
            means[row["clock"]] = slack
            continue
        if (row["direction"], row["check"]) not in SHIFT:
            raise InputError(f"{path} line {number}: {row['direction']} {row['check']} is not a port check")
        key = (row["interface"], row["direction"], row["check"], row["port"])
        if key in ports:
            raise InputError(f"{path} line {number}: {row['port']} {row['check']} is given twice")
        ports[key] = (None if row["clock"] == "-" else row["clock"], slack)
    if not ports:
        raise InputError(f"{path}: no port lines")
    return ports, means


def worst(values):
    timed = [value for value in values if value[1] is not None]
    return min(timed, key=lambda value: value[1]) if timed else None


def number(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of SIDE_CORNER_MODE.tsv files from flow/views_check.tcl")
    parser.add_argument("--prefix", default="", help="prefix of the session files' names")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--csv", help="write the table by interface as CSV here")
    arguments = parser.parse_args()

    try:
        sessions = {}
        for corner in arguments.corners:
            for mode in arguments.modes:
                for side in SIDES:
                    path = os.path.join(arguments.sessions, f"{arguments.prefix}{side}_{corner}_{mode}.tsv")
                    sessions[corner, mode, side] = read_session(path, corner, mode, side)
                block, top = sessions[corner, mode, "block"][0], sessions[corner, mode, "top"][0]
                if set(block) != set(top):
                    only = sorted(set(block) ^ set(top))[:3]
                    raise InputError(f"{corner} {mode}: the block and the top list different port checks, such as {only}")
    except InputError as error:
        print(f"views compare: {error}", file=sys.stderr)
        return 2

    report = Report()
    rows = []
    problems = []
    untimed = set()
    for corner in arguments.corners:
        for mode in arguments.modes:
            block, means = sessions[corner, mode, "block"]
            top = sessions[corner, mode, "top"][0]
            groups = {}
            for key in block:
                groups.setdefault(key[:3], []).append(key)
            for group, keys in groups.items():
                interface, direction, check = group
                residuals = []
                for key in keys:
                    (block_clock, block_slack), (top_clock, top_slack) = block[key], top[key]
                    if (block_slack is None) != (top_slack is None):
                        timed = "block" if top_slack is None else "top"
                        problems.append(f"{corner} {mode} {key[3]} {check}: timed at the {timed} only")
                        continue
                    if block_slack is None:
                        untimed.add(key[3])
                        continue
                    if block_clock != top_clock:
                        problems.append(f"{corner} {mode} {key[3]} {check}: {block_clock} in the block, {top_clock} at the top")
                        continue
                    if block_clock not in means:
                        problems.append(f"{corner} {mode}: no mean arrival of {block_clock} in the block session")
                        continue
                    shift = SHIFT[direction, check] * means[block_clock]
                    residuals.append(top_slack - block_slack - shift)
                block_worst = worst([(key[3], block[key][1]) for key in keys])
                top_worst = worst([(key[3], top[key][1]) for key in keys])
                rows.append({
                    "corner": corner, "mode": mode, "interface": interface, "direction": direction, "check": check,
                    "ports": len(keys),
                    "block_worst_ps": block_worst and block_worst[1], "block_port": block_worst and block_worst[0],
                    "top_worst_ps": top_worst and top_worst[1], "top_port": top_worst and top_worst[0],
                    "difference_ps": top_worst[1] - block_worst[1] if block_worst and top_worst else None,
                    "residual_min_ps": min(residuals) if residuals else None,
                    "residual_max_ps": max(residuals) if residuals else None,
                })
    report.item("timed ports", problems,
                f"every port check timed in both or in neither, over {len(arguments.corners)} corners and "
                f"{len(arguments.modes)} modes; untimed in both: {len(untimed)} ports")

    # the table, one block of lines for each corner
    for corner in arguments.corners:
        means = sessions[corner, arguments.modes[0], "block"][1]
        print()
        print(f"{corner}: mean clock arrival at the block's registers " +
              ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(means.items())))
        print(f"{'mode':6} {'interface':9} {'direction':9} {'check':5} {'block':>8} {'top':>8} {'top-block':>9} "
              f"{'residual':>17}  worst port, block / top")
        for row in rows:
            if row["corner"] != corner:
                continue
            residual = "-" if row["residual_min_ps"] is None else \
                f"{row['residual_min_ps']:+.1f} to {row['residual_max_ps']:+.1f}"
            print(f"{row['mode']:6} {row['interface']:9} {row['direction']:9} {row['check']:5} "
                  f"{number(row['block_worst_ps']):>8} {number(row['top_worst_ps']):>8} {number(row['difference_ps']):>9} "
                  f"{residual:>17}  {row['block_port'] or '-'} / {row['top_port'] or '-'}")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=list(rows[0]))
            writer.writeheader()
            for row in rows:
                writer.writerow({key: f"{value:.1f}" if isinstance(value, float) else value for key, value in row.items()})

    print()
    print(f"views compare: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
