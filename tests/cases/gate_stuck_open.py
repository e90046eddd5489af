#!/usr/bin/env python3
import re
import sys

# Lane 2's carry-state gate gets its enable tied high, so the macro's clock
# pin sees every clk_core edge although the port is idle in most cycles.
GATE = "lanes[2].u_lane.u_carry_ram.u_gate.u_icg"
PIN = "lanes[2].u_lane.u_carry_ram.u_macro/clk"

netlist, copy = sys.argv[1:3]
text = open(netlist).read()
match = re.search(r"\s\\%s\s*\((.*?)\);" % re.escape(GATE), text, re.S)
if not match:
    raise SystemExit(f"{GATE} is not in {netlist}")
pins, count = re.subn(r"\.ENA\(([^()]*?)\s*\)", ".ENA(1'b1)", match.group(1), count=1)
if count != 1:
    raise SystemExit(f"{GATE} has no ENA connection in {netlist}")
open(copy, "w").write(text[:match.start(1)] + pins + text[match.end(1):])
print(f"{copy}: {GATE} has ENA tied to 1'b1, so the check must fail on {PIN}")
