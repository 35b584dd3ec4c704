#!/usr/bin/env bash
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
faults=""
if [ "${1:-}" = "--faults" ]; then
  faults="$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"
  shift 2
fi
if [ $# -ne 2 ]; then
  echo "usage: $0 [--faults FILE] SOURCE_DIR WORK_DIR"
  echo "RESET EQUIVALENCE FAIL: bad arguments"
  exit 1
fi
source_dir="$(cd "$1" && pwd)"
work="$(mkdir -p "$2" && cd "$2" && pwd)"
cd "$root"

for tool in yosys iverilog vvp jq timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "RESET EQUIVALENCE FAIL: $tool not found"
    exit 1
  fi
done

# FAULTS
# Each fault is planted in its own copy of the sources, and the bench must report mismatches on every
# copy. A failed build or a run without a verdict is not taken for a caught fault. A line is NAME FILE
# SED-EXPRESSION # REASON.
if [ -n "$faults" ]; then
  planted=0
  failed=0
  while read -r name file expression; do
    case "$name" in ''|'#'*) continue ;; esac
    planted=$((planted + 1))
    reason="${expression#* # }"
    expression="${expression%% # *}"
    copy="$work/$name"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$source_dir/rtl" "$source_dir/tb" "$source_dir/tests" "$copy/"
    sed -i -e "$expression" "$copy/$file"
    if cmp -s "$source_dir/$file" "$copy/$file"; then
      echo "fault $name: $file unchanged by $expression"
      failed=$((failed + 1))
      continue
    fi
    if scripts/reset_equivalence.sh "$copy" "$copy/run" < /dev/null > "$copy/run.log" 2>&1; then
      echo "fault $name ($reason): CHECK PASSED, the fault is not seen"
      failed=$((failed + 1))
    elif ! tail -n 1 "$copy/run.log" | grep -Eqx 'RESET EQUIVALENCE FAIL: [0-9]+ mismatches'; then
      echo "fault $name ($reason): the bench gave no verdict, last line: $(tail -n 1 "$copy/run.log")"
      failed=$((failed + 1))
    else
      echo "fault $name ($reason): check fails as it must"
      grep -m 3 '^RESET EQUIVALENCE FAIL: ' "$copy/run.log" | sed 's/^/  /'
      echo "  $(tail -n 1 "$copy/run.log")"
    fi
  done < "$faults"
  if [ "$planted" -eq 0 ]; then
    echo "RESET EQUIVALENCE FAULTS FAIL: no fault in $faults"
    exit 1
  fi
  if [ "$failed" -ne 0 ]; then
    echo "RESET EQUIVALENCE FAULTS FAIL: $failed faults not caught"
    exit 1
  fi
  echo "RESET EQUIVALENCE FAULTS PASS: all $planted faults caught"
  exit 0
fi

# The top's files in the order of its design file, taken from the given sources with the bench.
rtl=""
for file in $(jq -r '.files[]' designs/lpm_top_1200.json); do
  rtl="$rtl $source_dir/rtl/$(basename "$file")"
done
bench="$source_dir/tests/speed_1200/lpm_top_reset_equivalence_tb.sv"

# KIT CELL MODELS
scripts/kit_cell_models.sh "$work" $rtl

# BUILD AND RUN
iverilog -g2012 -I "$source_dir" -o "$work/reset_equivalence.vvp" -s lpm_top_reset_equivalence_tb \
  "$work/cells.v" "$work/icg_cells.v" tests/scan/icg_model.v \
  tests/four_state/sram_model.v tests/four_state/fakeram_256x128.v tests/four_state/fakeram7_256x32.v \
  $rtl "$bench" > "$work/compile.log" 2>&1 || {
  tail -n 20 "$work/compile.log"
  echo "RESET EQUIVALENCE FAIL: compile error"
  exit 1
}
status=0
for seed in 1 2 3; do
  timeout 300 vvp -n "$work/reset_equivalence.vvp" +seed=$seed > "$work/seed_$seed.log" 2>&1 || status=$?
  echo "seed $seed"
  cat "$work/seed_$seed.log"
  if [ "$status" -ne 0 ]; then
    echo "RESET EQUIVALENCE FAIL: simulation exit status $status"
    exit 1
  fi
  if [ "$(tail -n 1 "$work/seed_$seed.log")" != "RESET EQUIVALENCE PASS" ] \
      || grep -q '^RESET EQUIVALENCE FAIL' "$work/seed_$seed.log"; then
    last="$(tail -n 1 "$work/seed_$seed.log")"
    case "$last" in
      'RESET EQUIVALENCE FAIL: '*) echo "$last" ;;
      *) echo "RESET EQUIVALENCE FAIL: no verdict on the last line" ;;
    esac
    exit 1
  fi
done
echo "RESET EQUIVALENCE PASS"
