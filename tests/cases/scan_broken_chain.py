#!/usr/bin/env python3
import json
import re
import sys

# The flop at this position takes SI from the one two places before it, so
# the chain skips a flop and comes out one cycle early, with the other parity.
CHAIN = 5
POSITION = 200

netlist, chains, copy = sys.argv[1:4]
flops = next(chain for chain in json.load(open(chains))["chains"] if chain["index"] == CHAIN)["flops"]
text = open(netlist).read()


def instance(name):
    match = re.search(r"\s\\?%s\s*\((.*?)\);" % re.escape(name), text, re.S)
    if not match:
        raise SystemExit(f"{name} is not in {netlist}")
    return match


source = re.search(r"\.QN\(([^()]*?)\s*\)", instance(flops[POSITION - 2]).group(1)).group(1)
target = instance(flops[POSITION])
pins = re.sub(r"\.SI\(([^()]*?)\s*\)", lambda _: f".SI({source} )", target.group(1), count=1)
open(copy, "w").write(text[:target.start(1)] + pins + text[target.end(1):])
print(f"{copy}: {flops[POSITION]} takes SI from {source.strip()}, the QN of {flops[POSITION - 2]}")
