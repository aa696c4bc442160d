#!/bin/sh
# Kit cell models for every threshold flavor, made from the platform's RVT models
# Usage: scripts/kit_cell_models.sh OUT_DIR (writes OUT_DIR/cells.f)
set -eu

out=$1
kit=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
: > "$out/cells.f"

# The flavors differ only in timing, so the L and SL cells are renamed copies.
# Each primitive is guarded by its own define, so it is declared only once.
# The physical cells (taps, fillers, decaps) come from the flow's empty models.
for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v; do
  name=$(basename "$file" .v)
  for flavor in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file" > "$out/${name}_$flavor.v"
    echo "$out/${name}_$flavor.v" >> "$out/cells.f"
  done
done
