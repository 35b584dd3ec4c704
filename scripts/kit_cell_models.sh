#!/usr/bin/env bash
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
work="$(mkdir -p "$1" && cd "$1" && pwd)"
shift
cd "$root"
if [ $# -eq 0 ]; then
  set -- rtl/*.sv
fi

# The RTL instantiates a few kit cells directly. Their models come from the typical Liberty, and each
# ICG cell gets a wrapper around the own latch model because Liberty gives it no function.
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_*.lib)
yosys -q -l "$work/cells.log" -p "$(for library in $libraries; do printf 'read_liberty -ignore_miss_func %s; ' "$library"; done) write_verilog -noattr $work/cells.v"

: > "$work/icg_cells.v"
for cell in $(grep -ho '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$@" | sort -u); do
  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' \
    "$cell" >> "$work/icg_cells.v"
done
