#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# cell_models.sh
# Kit cell models for netlist simulation
# ----------------------------------------------------------------------------
set -euo pipefail

# The kit ships RVT models only, so the L and SL flavours are renamed copies.
# The kit's ICGx1_ASAP7_75t_R is left out for macros/ICGx1_ASAP7_75t_R.sv.
# Prints the model files, one a line.

models=${1:-build/own_checks/cellmodels}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
groups="AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020"

mkdir -p "$models"
for group in $groups; do
  source_file=$kit/asap7sc7p5t_$group.v
  [ -f "$source_file" ] || { echo "no cell model $source_file" >&2; exit 1; }
  awk '/^module ICGx1_ASAP7_75t_R /{skip = 1} !skip {print} /^endmodule/{skip = 0}' \
    "$source_file" > "$models/${group}_R.v"
  for flavour in L SL; do
    sed -E "s/(_ASAP7_75t_)R\b/\1$flavour/g" "$source_file" > "$models/${group}_$flavour.v"
  done
done

ls "$models"/*.v
