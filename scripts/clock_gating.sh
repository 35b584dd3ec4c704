#!/usr/bin/env bash
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
faults=""
if [ "${1:-}" = "--faults" ]; then
  faults="$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"
  shift 2
fi
work="$(mkdir -p "${1:-$root/build/sims/clock_gating}" && cd "${1:-$root/build/sims/clock_gating}" && pwd)"
cd "$root"

for tool in yosys iverilog vvp jq timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "CLOCK GATING FAIL: $tool not found"
    exit 1
  fi
done

# FAULTS
# Each fault is planted in its own copy of the RTL, and the bench must report misses on every copy. A
# failed build or a run without a verdict is not taken for a caught fault. A line is NAME FILE
# SED-EXPRESSION # REASON. CLOCK_GATING_RTL_DIR and CLOCK_GATING_DESIGN may name a changed RTL folder
# and its design file, whose files the copy takes in place of rtl/.
if [ -n "$faults" ]; then
  rtl_dir="${CLOCK_GATING_RTL_DIR:-rtl}"
  design="${CLOCK_GATING_DESIGN:-designs/lpm_top.json}"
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
    cp -r "$rtl_dir" "$copy/rtl"
    sed -i -e "$expression" "$copy/$file"
    if cmp -s "$rtl_dir/${file#rtl/}" "$copy/$file"; then
      echo "fault $name: $file unchanged by $expression"
      failed=$((failed + 1))
      continue
    fi
    rtl="$(jq -r '.files[]' "$design" | sed "s|^$rtl_dir/|$copy/rtl/|")"
    if CLOCK_GATING_RTL="$rtl" scripts/clock_gating.sh "$copy/run" < /dev/null > "$copy/run.log" 2>&1; then
      echo "fault $name ($reason): CHECK PASSED, the fault is not seen"
      failed=$((failed + 1))
    elif ! tail -n 1 "$copy/run.log" | grep -Eqx 'CLOCK GATING FAIL: [0-9]+ misses'; then
      echo "fault $name ($reason): the bench gave no verdict, last line: $(tail -n 1 "$copy/run.log")"
      failed=$((failed + 1))
    else
      echo "fault $name ($reason): check fails as it must"
      grep -m 3 '^CLOCK GATING FAIL: ' "$copy/run.log" | sed 's/^/  /'
      echo "  $(tail -n 1 "$copy/run.log")"
    fi
  done < "$faults"
  if [ "$planted" -eq 0 ]; then
    echo "CLOCK GATING FAULTS FAIL: no fault in $faults"
    exit 1
  fi
  if [ "$failed" -ne 0 ]; then
    echo "CLOCK GATING FAULTS FAIL: $failed faults not caught"
    exit 1
  fi
  echo "CLOCK GATING FAULTS PASS: all $planted faults caught"
  exit 0
fi

# CLOCK_GATING_RTL may name other RTL files, for a run on a changed copy.
rtl="${CLOCK_GATING_RTL:-$(jq -r '.files[]' designs/lpm_top.json)}"

# KIT CELL MODELS
scripts/kit_cell_models.sh "$work" $rtl

# BUILD AND RUN
iverilog -g2012 -o "$work/clock_gating.vvp" -s lpm_top_clock_gating_tb \
  "$work/cells.v" "$work/icg_cells.v" tests/scan/icg_model.v \
  tests/four_state/sram_model.v tests/four_state/fakeram_256x128.v tests/four_state/fakeram7_256x32.v \
  $rtl tests/clock_gating/lpm_top_clock_gating_tb.sv > "$work/compile.log" 2>&1 || {
  tail -n 20 "$work/compile.log"
  echo "CLOCK GATING FAIL: compile error"
  exit 1
}
status=0
timeout 300 vvp -n "$work/clock_gating.vvp" > "$work/clock_gating.log" 2>&1 || status=$?
cat "$work/clock_gating.log"

# VERDICT
if [ "$status" -ne 0 ]; then
  echo "CLOCK GATING FAIL: simulation exit status $status"
  exit 1
fi
last="$(tail -n 1 "$work/clock_gating.log")"
if [ "$last" = "CLOCK GATING PASS" ] && ! grep -q '^CLOCK GATING FAIL' "$work/clock_gating.log"; then
  exit 0
fi
case "$last" in
  'CLOCK GATING FAIL: '*) ;;
  *) echo "CLOCK GATING FAIL: no verdict on the last line" ;;
esac
exit 1
