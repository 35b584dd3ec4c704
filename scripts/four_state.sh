#!/usr/bin/env bash
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
work="${1:-$root/build/sims/four_state}"
mkdir -p "$work"
cd "$root"

# KIT CELL MODELS
# The RTL instantiates a few kit cells directly. Their models come from the typical Liberty, and each
# ICG cell gets a wrapper around the own latch model because Liberty gives it no function.
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_*.lib)
yosys -q -l "$work/cells.log" -p "$(for library in $libraries; do printf 'read_liberty -ignore_miss_func %s; ' "$library"; done) write_verilog -noattr $work/cells.v"

: > "$work/icg_cells.v"
for cell in $(grep -ho '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' rtl/*.sv | sort -u); do
  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' \
    "$cell" >> "$work/icg_cells.v"
done

# BUILD AND RUN
# FOUR_STATE_RTL may name other RTL files, for a run on a changed copy.
rtl="${FOUR_STATE_RTL:-$(jq -r '.files[]' designs/lpm_top.json)}"
iverilog -g2012 -o "$work/four_state.vvp" -s lpm_top_four_state_tb \
  "$work/cells.v" "$work/icg_cells.v" tests/scan/icg_model.v \
  tests/four_state/sram_model.v tests/four_state/fakeram_256x128.v tests/four_state/fakeram7_256x32.v \
  $rtl tests/four_state/lpm_top_four_state_tb.sv 2>&1 | tee "$work/compile.log"
timeout 600 vvp -n "$work/four_state.vvp" | tee "$work/four_state.log"

# VERDICT
grep -qx 'FOUR STATE PASS' "$work/four_state.log"
! grep -q 'FOUR STATE FAIL' "$work/four_state.log"
