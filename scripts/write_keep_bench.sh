#!/usr/bin/env bash
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
work="${1:-$root/build/sims_write_keep/write_keep_bench}"
sources="${2:-build/write_keep/src}"
design="${3:-designs/lpm_top_write_keep.json}"
period="${4:-1.0}"
mkdir -p "$work"
cd "$root"

# The design file's RTL, taken from the given copy so that a fault planted there is what runs.
rtl=$(jq -r '.files[]' "$design" | sed "s#^build/[a-z_0-9]*/src/#$sources/#")
test -n "$rtl"
scripts/kit_cell_models.sh "$work" $rtl

# BUILD
# Verilator looks for a named file in the include folders first, and the source copy holds a copy of tests/,
# so the project's own files are named by absolute path.
rm -rf "$work/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lpm_write_keep_tb -Mdir "$work/obj" \
  -j 2 --timescale 1ns/1ps -I"$root/tests/four_state" -I"$sources" \
  "$work/cells.v" "$work/icg_cells.v" "$root/tests/scan/icg_model.v" \
  "$root/tests/four_state/sram_model.v" "$root/tests/four_state/fakeram_256x128.v" \
  "$root/tests/four_state/fakeram7_256x32.v" \
  $rtl "$sources/tb/lpm_ref_pkg.sv" "$root/tests/write_keep/lpm_write_keep_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "WRITE KEEP BENCH FAIL: build"; exit 1; }

# RUNS
failed=0
for seed in 1 2 3; do
  timeout 300 "$work/obj/Vlpm_write_keep_tb" +verilator+quiet +seed=$seed +period_ns=$period > "$work/seed_$seed.log" 2>&1 || true
  if [ "$(grep '^BENCH' "$work/seed_$seed.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/seed_$seed.log"; then
    echo "seed $seed: BENCH PASS"
  else
    grep -m 3 'BENCH FAIL' "$work/seed_$seed.log" || tail -n 3 "$work/seed_$seed.log"
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "WRITE KEEP BENCH FAIL: $failed of 3 seeds"
  exit 1
fi
echo "WRITE KEEP BENCH PASS"
