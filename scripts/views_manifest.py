#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# file, contents, and the run that made it
FILES = [
    ("seychelles_sde.gds", "the layout, merged with the kit's cell layouts, every row filled with filler cells; "
     "the SRAMs are empty black boxes and no metal fill is drawn", "route"),
    ("seychelles_sde.lef", "abstract of the block: pins, and every used layer blocked over the die", "views SS"),
    ("seychelles_sde_ss.lib", "timing view at SS (0.63 V, 100 C)", "views SS"),
    ("seychelles_sde_tt.lib", "timing view at TT", "views TT"),
    ("seychelles_sde_ff.lib", "timing view at FF", "views FF"),
    ("seychelles_sde.v", "the routed netlist, without taps and fill", "route"),
    ("seychelles_sde.spef", "parasitics of the route step's one extraction, which serves SS, TT and FF alike", "route"),
    ("constraints/func.sdc", "functional mode: periods and port budgets", "checkout"),
    ("constraints/shift.sdc", "scan shift mode: every clock at 10 ns, every port at half the period", "checkout"),
    ("constraints/clocks.sdc", "clocks, uncertainty and OCV derates, sourced by both modes", "checkout"),
    ("constraints/interfaces.sdc", "port drive, load and budgets by interface, sourced by both modes", "checkout"),
    ("constraints/crossings.sdc", "bounds on the clk_rd crossings inside the block, sourced by both modes", "checkout"),
    ("skew_schedule.csv", "the skew schedule: instance pattern, offset and reason for each group", "checkout"),
    ("schedule_report.txt", "clock insertion, skew, and each schedule row against the routed arrivals at SS and FF",
     "clocks"),
    ("schedule_report.csv", "each schedule row against the routed arrivals at SS and FF", "clocks"),
    ("hold_buffer_report.txt", "hold-buffer count and area against the standard-cell area and the 10% target, "
     "SLVT share", "cells"),
]
# what each configuration adds: release 1.1's crossing bound, or the mode files
# of the four-lane derivative and its grade
ADDED = {
    "release": [("constraints/channel_crossing.sdc", "release 1.1's bound on the channel choice's crossing, read after "
                 "either mode", "checkout")],
    "four_lanes": [("constraints/four_lanes_func.sdc", "the four-lane derivative's functional mode: func.sdc with its "
                    "own scan chain ranges", "checkout"),
                   ("constraints/four_lanes_shift.sdc", "the four-lane derivative's shift mode: shift.sdc with its "
                    "own scan chain ranges", "checkout")],
    "four_lanes_1100mhz": [("constraints/four_lanes_1100mhz_func.sdc", "the 1.1 GHz grade's functional mode: its "
                            "periods and scan chain ranges, then func.sdc", "checkout"),
                           ("constraints/four_lanes_1100mhz_shift.sdc", "the 1.1 GHz grade's shift mode: shift.sdc "
                            "with its scan chain ranges", "checkout")],
}
ADDED["four_lanes_1100mhz_spares"] = ADDED["four_lanes_1100mhz"] + [
    ("spare_map.csv", "the spare cells by group: unit, centre and box, instance, kind, master, place, and whether a "
     "change has used it", "spares"),
    ("spare_report.txt", "every planned spare present, tied, unloaded and within reach of every register", "spares")]
ADDED["four_lanes_1100mhz_lock_lost"] = ADDED["four_lanes_1100mhz_spares"] + [
    ("scan_chains.json", "every scan chain's flops in shift order, traced from the changed netlist", "change")]
ADDED["four_lanes_1100mhz_low_power"] = [
    ("constraints/four_lanes_1100mhz_low_power_func.sdc", "release 2.4's functional mode: the grade's periods and "
     "scan chain ranges, then func.sdc", "checkout"),
    ("constraints/four_lanes_1100mhz_low_power_shift.sdc", "release 2.4's shift mode: the grade's scan chain ranges, "
     "then shift.sdc with scan_en left free and timed", "checkout")] + ADDED["four_lanes_1100mhz_spares"][2:]
LAYOUT = {
    "release": "release 1.1's change on the routed layout, key {route_key}",
    "four_lanes": "the four-lane derivative's route step, key {route_key}",
    "four_lanes_1100mhz": "the 1.1 GHz grade's route step, key {route_key}",
    "four_lanes_1100mhz_spares": "the grade's route step with spare cells, key {route_key}",
    "four_lanes_1100mhz_lock_lost": "release 2.3's metal-only change on release 2.2's routed layout, key {route_key}",
    "four_lanes_1100mhz_low_power": "release 2.4's route step, with the macro clock gates and spare cells, key {route_key}",
}
MADE_BY = {
    "route": None,
    "views SS": "views session at SS (logs/views_SS.log)",
    "views TT": "views session at TT (logs/views_TT.log)",
    "views FF": "views session at FF (logs/views_FF.log)",
    "checkout": "copied from the checkout",
    "clocks": "clock sessions at SS and FF on the routed layout (logs/clocks_SS.log, logs/clocks_FF.log)",
    "cells": "cell count on the routed layout and the route step's hold-buffer list",
    "spares": "spare check on the routed layout against the committed plan",
    "change": "the change stage's trace of the changed netlist",
}
# the reports' judged lines, repeated in the manifest
RESULTS = {"schedule_report.txt": ("schedule", "schedule arrivals", "clk_core insertion", "clk_core insertion mean",
                                   "clk_core skew", "clk_cfg balance", "schedule arrivals at FF"),
           "hold_buffer_report.txt": ("hold buffers", "slvt share")}


class InputError(Exception):
    pass


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"cannot read the commit: {error}")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def sdc_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read the constraints: {error}")
    return dict(re.findall(r"^\s*set (\w+) ([0-9.]+)\s*$", text, re.M)), text


def constraints_note(views, configuration):
    func, _ = sdc_settings(os.path.join(views, "constraints/func.sdc"))
    # a configuration's own func constraints set their figures before the block's
    if configuration in ("four_lanes_1100mhz", "four_lanes_1100mhz_spares", "four_lanes_1100mhz_lock_lost"):
        func.update(sdc_settings(os.path.join(views, "constraints/four_lanes_1100mhz_func.sdc"))[0])
    if configuration == "four_lanes_1100mhz_low_power":
        func.update(sdc_settings(os.path.join(views, "constraints/four_lanes_1100mhz_low_power_func.sdc"))[0])
    shift, _ = sdc_settings(os.path.join(views, "constraints/shift.sdc"))
    _, clocks = sdc_settings(os.path.join(views, "constraints/clocks.sdc"))
    needed = ["core_period", "cfg_period", "rd_period", "replay_input_delay", "replay_output_delay",
              "mark_output_delay", "mark_ready_delay", "axi_delay"]
    missing = [name for name in needed if name not in func] + [name for name in needed[:3] if name not in shift]
    if missing:
        raise InputError(f"the mode constraints set no {', '.join(missing)}")
    created = re.findall(r"^create_clock .*-name (\w+)(.*)$", clocks, re.M)
    if sorted(name for name, _ in created) != ["clk_cfg", "clk_core", "clk_rd"]:
        raise InputError(f"clocks.sdc creates {[name for name, _ in created]}, not clk_core, clk_cfg and clk_rd")
    if any("-waveform" in rest for _, rest in created):
        raise InputError("clocks.sdc gives a clock its own waveform, so the clk_cfg phase cannot be read from the periods")

    core, cfg = float(func["core_period"]), float(func["cfg_period"])
    if cfg != 2 * core:
        raise InputError(f"clk_cfg's period {cfg:g} ps is not twice clk_core's {core:g} ps")
    if configuration == "four_lanes":
        modes = ["Each mode is read from the folder that holds constraints/ (read_sdc",
                 "constraints/four_lanes_func.sdc, or four_lanes_shift.sdc), which set the derivative's scan chain",
                 "ranges and source func.sdc or shift.sdc, and these source clocks.sdc, interfaces.sdc and",
                 "crossings.sdc by that relative path. interfaces.sdc"]
        crossing = "through the readout buffer, under the bounds of crossings.sdc."
    elif configuration == "four_lanes_1100mhz_low_power":
        modes = ["Each mode is read from the folder that holds constraints/ (read_sdc",
                 "constraints/four_lanes_1100mhz_low_power_func.sdc, or four_lanes_1100mhz_low_power_shift.sdc), which",
                 "set the grade's periods and scan chain ranges and source func.sdc or shift.sdc, and these source",
                 "clocks.sdc, interfaces.sdc and crossings.sdc by that relative path. The shift mode leaves scan_en",
                 "free, so it is timed to every scan enable and clock gate test enable. interfaces.sdc"]
        crossing = "through the readout buffer, under the bounds of crossings.sdc."
    elif configuration in ("four_lanes_1100mhz", "four_lanes_1100mhz_spares", "four_lanes_1100mhz_lock_lost"):
        modes = ["Each mode is read from the folder that holds constraints/ (read_sdc",
                 "constraints/four_lanes_1100mhz_func.sdc, or four_lanes_1100mhz_shift.sdc), which set the grade's",
                 "periods and scan chain ranges and source func.sdc or shift.sdc, and these source clocks.sdc,",
                 "interfaces.sdc and crossings.sdc by that relative path. interfaces.sdc"]
        crossing = "through the readout buffer, under the bounds of crossings.sdc."
    else:
        modes = ["Each mode is read from the folder that holds constraints/ (read_sdc constraints/func.sdc, or shift.sdc),",
                 "because both source clocks.sdc, interfaces.sdc and crossings.sdc by that relative path. interfaces.sdc"]
        crossing = ("through the readout buffer, under the bounds of crossings.sdc, and for release 1.1's channel choice\n"
                    "under the bound of channel_crossing.sdc, which each mode reads after func.sdc or shift.sdc.")
    return [
        "Constraints",
        "",
        *modes[:-1],
        modes[-1],
        "also sources the sign-off command's helper (/opt/signoff/sdc.tcl), whose at_mean_arrival gives each",
        "port budget its reference: the register nearest the clock's mean arrival at the block's registers.",
        "",
        f"In func mode clk_core has a period of {core:g} ps, clk_cfg {cfg:g} ps and clk_rd {float(func['rd_period']):g} ps.",
        "clk_core and clk_cfg both rise at 0, so clk_cfg rises with every other clk_core edge and paths between",
        "them are timed as synchronous in both directions. clk_rd is asynchronous to both and crosses only",
        *crossing.split("\n"),
        "",
        "The func budgets, outside the block and counted from the mean clock arrival at its registers, are",
        f"replay inputs {float(func['replay_input_delay']):g} ps and outputs {float(func['replay_output_delay']):g} ps "
        f"on clk_rd, mark outputs {float(func['mark_output_delay']):g} ps and mark_ready",
        f"{float(func['mark_ready_delay']):g} ps on clk_core, and AXI4-Lite {float(func['axi_delay']):g} ps each way "
        "on clk_cfg. The resets, scan_en and",
        "each chain's scan_in and scan_out take half the period of their clock. In shift mode every clock runs",
        f"at {float(shift['core_period']):g} ps and every port takes half of it. The driving cell named in "
        "interfaces.sdc is left out",
        "of the timing views, which take ideal edges at the inputs.",
    ]


def results(views, configuration):
    lines = []
    judged = dict(RESULTS)
    if configuration in ("four_lanes_1100mhz_spares", "four_lanes_1100mhz_low_power"):
        judged["spare_report.txt"] = ("present", "not resized", "tied", "unloaded", "reach")
    if configuration == "four_lanes_1100mhz_lock_lost":
        judged["spare_report.txt"] = ("present", "not resized", "tied", "unloaded", "used", "reach", "used reach")
    for name, items in judged.items():
        text = open(os.path.join(views, name)).read()
        for item in items:
            match = re.search(rf"^(PASS|FAIL|INFO|NOT CHECKED) {re.escape(item)}: (.*)$", text, re.M)
            if not match:
                raise InputError(f"{name} has no line for {item}")
            lines.append(f"{match.group(1):4} {item}: {match.group(2)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="the hand-off folder")
    parser.add_argument("--route-key", required=True, help="the key of the route step that made the layout")
    parser.add_argument("--configuration", choices=sorted(LAYOUT), default="release")
    arguments = parser.parse_args()
    files = FILES[:12] + ADDED[arguments.configuration] + FILES[12:]
    made_by = dict(MADE_BY, route=LAYOUT[arguments.configuration])

    # every file named, present and not empty, and no other file beside them
    problems = []
    named = {name for name, _, _ in files} | {"manifest.txt"}
    for name, _, _ in files:
        path = os.path.join(arguments.views, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name} is empty")
    for folder in ("", "constraints"):
        try:
            entries = os.listdir(os.path.join(arguments.views, folder))
        except OSError as error:
            problems.append(f"cannot list the folder: {error}")
            continue
        for entry in entries:
            name = os.path.join(folder, entry) if folder else entry
            if name not in named and name not in ("constraints", "logs"):
                problems.append(f"{name} is not named in the manifest")
    if problems:
        for problem in problems:
            print(f"views manifest: {problem}", file=sys.stderr)
        return 1

    try:
        source = commit()
        note = constraints_note(arguments.views, arguments.configuration)
        judged = results(arguments.views, arguments.configuration)
    except InputError as error:
        print(f"views manifest: {error}", file=sys.stderr)
        return 2

    width = max(len(name) for name, _, _ in files)
    lines = ["seychelles_sde hand-off views", "",
             f"commit {source}, written by make views from the route step with key {arguments.route_key}", "",
             f"{'file':{width}}  contents; made by"]
    for name, contents, run in files:
        lines.append(f"{name:{width}}  {contents}; {made_by[run].format(route_key=arguments.route_key)}")
    lines.append(f"{'logs/':{width}}  the sessions' logs, and the clock arrivals at SS and FF")
    lines += ["", "Results", ""] + judged + [""] + note
    lines += ["", "Parasitics", "",
              "The route step extracts one set of parasitics with the kit's one set of extraction rules, so",
              "seychelles_sde.spef serves every corner. There is no separate SPEF for SS, TT or FF."]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
