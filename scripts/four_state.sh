#!/usr/bin/env bash
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
work="${1:-$root/build/sims/four_state}"
mkdir -p "$work"
cd "$root"

# FOUR_STATE_RTL may name other RTL files, for a run on a changed copy.
rtl="${FOUR_STATE_RTL:-$(jq -r '.files[]' designs/lpm_top.json)}"

# KIT CELL MODELS
scripts/kit_cell_models.sh "$work" $rtl

# BUILD AND RUN
iverilog -g2012 -o "$work/four_state.vvp" -s lpm_top_four_state_tb \
  "$work/cells.v" "$work/icg_cells.v" tests/scan/icg_model.v \
  tests/four_state/sram_model.v tests/four_state/fakeram_256x128.v tests/four_state/fakeram7_256x32.v \
  $rtl tests/four_state/lpm_top_four_state_tb.sv 2>&1 | tee "$work/compile.log"
timeout 600 vvp -n "$work/four_state.vvp" | tee "$work/four_state.log"

# VERDICT
grep -qx 'FOUR STATE PASS' "$work/four_state.log"
! grep -q 'FOUR STATE FAIL' "$work/four_state.log"
