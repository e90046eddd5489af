#!/bin/bash
# Gate-level models for the netlist. The kit models RVT cells only, so the LVT
# and SLVT cells get copies under their own names, without the shared primitives.
set -euo pipefail
kit=$1/platforms/asap7/verilog/stdcell
out=$2

mkdir -p "$out"
for file in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$file" .v)
  cp "$file" "$out/$name.v"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" \
      | awk '/^primitive/, /^endprimitive/ { next } { print }' > "$out/${name}_$flavour.v"
  done
done
