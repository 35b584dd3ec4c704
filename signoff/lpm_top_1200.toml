include = "signoff/lpm_top_1200.limits.toml"
design = "designs/lpm_top_1200.json"

# The top with its four slice views takes several times a block's time in each tool.
patience = 3

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# SLICE
# The levels check reads the 1.2 slice's own sign-off run.
[[macro]]
name = "lpm_slice"
lef = "build/lpm_slice_1200/abstract/lpm_slice.lef"
gds = "build/lpm_slice_1200/6_final.gds"
lib = { slow = "build/lpm_slice_1200/abstract/lpm_slice_slow.lib", typical = "build/lpm_slice_1200/abstract/lpm_slice_typical.lib", fast = "build/lpm_slice_1200/abstract/lpm_slice_fast.lib" }
report = "build/signoff/lpm_slice_1200/report.json"

# LAYOUT
[files]
synth = "build/lpm_top_1200/1_synth.v"
odb = "build/lpm_top_1200/6_final.odb"
gds = "build/lpm_top_1200/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lpm_top_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top_1200_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins, asserted at once and released through their own synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins reach the reset flops through the bypass, and tests move them only with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.request*"]
reason = "write request level from the ring node into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.acknowledge*", "u_crossing.core_busy*"]
reason = "acknowledge and core-busy levels from the core into the ring node"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.reset_n*"]
reason = "the core's reset level into the ring node, which clears a kept write request only while both domains are in reset"

[[crossing]]
scheme = "qualified"
from = ["u_node.staged_*"]
reason = "staging register, still while the synchronized request is high and until core-busy falls"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage = "layout"
reason = "spine flops become scan flops at the floorplan, and chains 16 to 19 are stitched after global placement between the scan pipeline registers at their pins"

# OWN CHECKS
# Each own check of the project fails on a bad input from tests/cases, planted in the copy's 1.2 build
# or in its RTL copy.
[[fault]]
name = "flat_timing_bad_slice"
build = "cp --remove-destination tests/cases/flat_timing_bad_slice.v build/lpm_slice_1200/views/lpm_slice.v"
command = "make speed-1200-flat-timing"
says = "cells have no Liberty"
release = true
needs = ["build/lpm_top_1200/views/lpm_top.v", "build/lpm_slice_1200/views/lpm_slice.v",
         "build/lpm_top_1200/views/lpm_top_slow.spef", "build/lpm_top_1200/views/lpm_top_fast.spef",
         "build/lpm_slice_1200/views/lpm_slice_slow.spef", "build/lpm_slice_1200/views/lpm_slice_fast.spef"]

# The bad flat timing runs bring their own summaries, newer than the views, so make does not time the
# views again over them.
[[fault]]
name = "clock_report_bad"
build = "cp -r tests/cases/clock_report_bad/. build/checks_1200/flat/"
command = "make speed-1200-clock-report"
says = "slow skew 130.0 ps over 100"
release = true
needs = ["build/lpm_top_1200/views/lpm_top.v", "build/lpm_slice_1200/views/lpm_slice.v",
         "build/lpm_top_1200/views/lpm_top_slow.spef", "build/lpm_top_1200/views/lpm_top_fast.spef",
         "build/lpm_slice_1200/views/lpm_slice_slow.spef", "build/lpm_slice_1200/views/lpm_slice_fast.spef"]

# The bad run is timed at 0.833 ns, since the check refuses a run at another period.
[[fault]]
name = "slice_budgets_bad"
build = "cp -r tests/cases/slice_budgets_bad_1200/. build/checks_1200/flat/"
command = "make speed-1200-slice-budgets"
says = "worst -60.0 ps at u_slice0/req_valid"
release = true
needs = ["build/lpm_top_1200/views/lpm_top.v", "build/lpm_slice_1200/views/lpm_slice.v",
         "build/lpm_top_1200/views/lpm_top_slow.spef", "build/lpm_top_1200/views/lpm_top_fast.spef",
         "build/lpm_slice_1200/views/lpm_slice_slow.spef", "build/lpm_slice_1200/views/lpm_slice_fast.spef"]

[[fault]]
name = "hold_buffers_bad"
build = "cp --remove-destination tests/cases/hold_buffers_bad.v build/lpm_slice_1200/views/lpm_slice.v"
command = "make speed-1200-hold-buffers"
says = "FAIL hold buffers at or over 10% of cell area"
release = true
needs = ["build/lpm_top_1200/views/lpm_top.v", "build/lpm_slice_1200/views/lpm_slice.v"]

[[fault]]
name = "vt_share_bad"
build = "cp --remove-destination tests/cases/vt_share_bad.v build/lpm_top_1200/views/lpm_top.v"
command = "make speed-1200-vt-share"
says = "FAIL SLVT share over 35% of standard cells"
release = true
needs = ["build/lpm_top_1200/views/lpm_top.v", "build/lpm_slice_1200/views/lpm_slice.v"]

[[fault]]
name = "scan_shift_bad"
build = "env FINAL_ODB=build/lpm_slice_1200/6_final.odb BAD_ODB=build/lpm_slice_1200/6_final.odb openroad -no_init -no_splash -exit tests/cases/scan_shift_bad.tcl"
command = "make speed-1200-scan-shift"
says = "the pattern never arrives"
release = true
needs = ["build/lpm_top_1200/6_final.odb", "build/lpm_slice_1200/6_final.odb"]

# Chain 5 still shifts, one flop short, so only its length against the slice chain tells the fault.
[[fault]]
name = "scan_shift_pipeline_bad"
build = "env FROM_ODB=build/lpm_top_1200/6_final.odb BAD_ODB=build/lpm_top_1200/6_final.odb openroad -no_init -no_splash -exit tests/cases/scan_pipeline_bad.tcl"
command = "make speed-1200-scan-shift"
says = "lpm_top: chain 5 is"
release = true
needs = ["build/lpm_top_1200/6_final.odb", "build/lpm_slice_1200/6_final.odb"]

[[fault]]
name = "four_state_bad"
build = "patch -p1 -d build/speed_1200/src < tests/cases/four_state_bad.patch"
command = "make speed-1200-four-state"
says = "clock gate enable is x"

[[fault]]
name = "idle_power_bad"
build = "patch -p1 -d build/speed_1200/src < tests/cases/idle_power_bad.patch"
command = "make speed-1200-idle-power"
says = "of full load, above 15%"
release = true
needs = ["build/lpm_top_1200/6_final.odb", "build/lpm_slice_1200/6_final.odb",
         "build/lpm_top_1200/6_final_slow.spef", "build/lpm_slice_1200/6_final_slow.spef"]

[[fault]]
name = "clock_gating_bad"
build = "patch -p1 -d build/speed_1200/src < tests/cases/clock_gating_bad.patch"
command = "make speed-1200-clock-gating"
says = "outside its windows"

[[fault]]
name = "sdc_check_bad"
build = "sed -i -f tests/cases/sdc_check_bad_delay.sed build/lpm_slice_1200/views/lpm_slice_func.sdc"
command = "make speed-1200-sdc-check"
says = "no_input_delay 1 against 0"
release = true
needs = ["build/lpm_top_1200/views/lpm_top.v", "build/lpm_slice_1200/views/lpm_slice.v",
         "build/lpm_top_1200/views/lpm_top_slow.spef", "build/lpm_top_1200/views/lpm_top_fast.spef",
         "build/lpm_slice_1200/views/lpm_slice_slow.spef", "build/lpm_slice_1200/views/lpm_slice_fast.spef",
         "build/lpm_slice_1200/views/lpm_slice_slow.lib", "build/lpm_slice_1200/views/lpm_slice_fast.lib",
         "build/lpm_top_1200/views/lpm_top_func.sdc", "build/lpm_top_1200/views/lpm_top_shift.sdc",
         "build/lpm_slice_1200/views/lpm_slice_func.sdc", "build/lpm_slice_1200/views/lpm_slice_shift.sdc"]

# The placed database is taken as built, so that make starts no flow stage in the copy.
[[fault]]
name = "floorplan_bad_top"
build = "env PLACED_ODB=build/lpm_top_1200/3_place.odb BAD_ODB=build/lpm_top_1200/3_place.odb openroad -no_init -no_splash -exit tests/cases/floorplan_bad_top.tcl"
command = "make speed-1200-top-floorplan"
says = "FAIL slice mirror"
release = true
needs = ["build/lpm_top_1200/2_floorplan.odb", "build/lpm_top_1200/3_place.odb"]

[[fault]]
name = "floorplan_pipeline_bad"
build = "env FROM_ODB=build/lpm_top_1200/3_place.odb BAD_ODB=build/lpm_top_1200/3_place.odb openroad -no_init -no_splash -exit tests/cases/scan_pipeline_bad.tcl"
command = "make speed-1200-top-floorplan"
says = "chain 5: u_slice1/scan_out[1] reaches"
release = true
needs = ["build/lpm_top_1200/2_floorplan.odb", "build/lpm_top_1200/3_place.odb"]

# CONFIGURATION WRITE BENCH
# Requests in every cycle around configuration writes that change O, S or both, on all four pipelines.
# Each result must carry the old O and S before the write's point and the new ones after it.
[[extra_bench]]
top = "lpm_select_lag_tb"
files = ["build/speed_1200/src/tb/lpm_ref_pkg.sv",
         "tests/hash_select/lpm_select_lag_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# S loaded one cycle after O.
[[fault]]
name = "select_lag_bad"
build = "patch -p1 -d build/speed_1200/src < tests/cases/select_lag_bad.patch"
fails = "bench"

# WRITE KEEP BENCH
# Accepted writes against ring and core resets in every order, apart and overlapping, and against a ring
# reset while clk is stopped. Every write that the block keeps must reach its table.
[[extra_bench]]
top = "lpm_write_keep_tb"
files = ["build/speed_1200/src/tb/lpm_ref_pkg.sv",
         "tests/write_keep/lpm_write_keep_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# The ring reset clears the request as in release 1.1. The bench check runs only the design's own bench, and
# coverage and mutants take a failing run of an extra bench as an error, so the write keep bench is run by
# itself on the planted copy.
[[fault]]
name = "write_keep_bad"
build = "patch -p1 -d build/speed_1200/src < tests/cases/write_keep_bad.patch"
command = "make speed-1200-write-keep-bench"
says = "WRITE KEEP BENCH FAIL"

# BUMPS
# Generated by flow/scripts/top_bumps.tcl from the floorplan database. The 1.2 top keeps release 1.1's
# outline and grid, so its bumps are the release's.
[power]
sources.VDD = [
  ["M9", 19.280, 17.000],
  ["M9", 19.280, 19.000],
  ["M9", 19.280, 21.000],
  ["M9", 19.280, 23.000],
  ["M9", 19.280, 25.000],
  ["M9", 19.280, 27.000],
  ["M9", 19.280, 29.000],
  ["M9", 19.280, 31.000],
  ["M9", 19.280, 33.000],
  ["M9", 30.080, 17.000],
  ["M9", 30.080, 19.000],
  ["M9", 30.080, 21.000],
  ["M9", 30.080, 23.000],
  ["M9", 30.080, 25.000],
  ["M9", 30.080, 27.000],
  ["M9", 30.080, 29.000],
  ["M9", 30.080, 31.000],
  ["M9", 30.080, 33.000],
  ["M9", 19.280, 67.000],
  ["M9", 19.280, 69.000],
  ["M9", 19.280, 71.000],
  ["M9", 19.280, 73.000],
  ["M9", 19.280, 75.000],
  ["M9", 19.280, 77.000],
  ["M9", 19.280, 79.000],
  ["M9", 19.280, 81.000],
  ["M9", 19.280, 83.000],
  ["M9", 30.080, 67.000],
  ["M9", 30.080, 69.000],
  ["M9", 30.080, 71.000],
  ["M9", 30.080, 73.000],
  ["M9", 30.080, 75.000],
  ["M9", 30.080, 77.000],
  ["M9", 30.080, 79.000],
  ["M9", 30.080, 81.000],
  ["M9", 30.080, 83.000],
  ["M9", 19.280, 117.000],
  ["M9", 19.280, 119.000],
  ["M9", 19.280, 121.000],
  ["M9", 19.280, 123.000],
  ["M9", 19.280, 125.000],
  ["M9", 19.280, 127.000],
  ["M9", 19.280, 129.000],
  ["M9", 19.280, 131.000],
  ["M9", 19.280, 133.000],
  ["M9", 30.080, 117.000],
  ["M9", 30.080, 119.000],
  ["M9", 30.080, 121.000],
  ["M9", 30.080, 123.000],
  ["M9", 30.080, 125.000],
  ["M9", 30.080, 127.000],
  ["M9", 30.080, 129.000],
  ["M9", 30.080, 131.000],
  ["M9", 30.080, 133.000],
  ["M9", 19.280, 167.000],
  ["M9", 19.280, 169.000],
  ["M9", 19.280, 171.000],
  ["M9", 19.280, 173.000],
  ["M9", 19.280, 175.000],
  ["M9", 19.280, 177.000],
  ["M9", 19.280, 179.000],
  ["M9", 19.280, 181.000],
  ["M9", 19.280, 183.000],
  ["M9", 30.080, 167.000],
  ["M9", 30.080, 169.000],
  ["M9", 30.080, 171.000],
  ["M9", 30.080, 173.000],
  ["M9", 30.080, 175.000],
  ["M9", 30.080, 177.000],
  ["M9", 30.080, 179.000],
  ["M9", 30.080, 181.000],
  ["M9", 30.080, 183.000],
  ["M9", 19.280, 217.000],
  ["M9", 19.280, 219.000],
  ["M9", 19.280, 221.000],
  ["M9", 19.280, 223.000],
  ["M9", 19.280, 225.000],
  ["M9", 19.280, 227.000],
  ["M9", 19.280, 229.000],
  ["M9", 19.280, 231.000],
  ["M9", 19.280, 233.000],
  ["M9", 30.080, 217.000],
  ["M9", 30.080, 219.000],
  ["M9", 30.080, 221.000],
  ["M9", 30.080, 223.000],
  ["M9", 30.080, 225.000],
  ["M9", 30.080, 227.000],
  ["M9", 30.080, 229.000],
  ["M9", 30.080, 231.000],
  ["M9", 30.080, 233.000],
  ["M9", 73.280, 17.000],
  ["M9", 73.280, 19.000],
  ["M9", 73.280, 21.000],
  ["M9", 73.280, 23.000],
  ["M9", 73.280, 25.000],
  ["M9", 73.280, 27.000],
  ["M9", 73.280, 29.000],
  ["M9", 73.280, 31.000],
  ["M9", 73.280, 33.000],
  ["M9", 73.280, 67.000],
  ["M9", 73.280, 69.000],
  ["M9", 73.280, 71.000],
  ["M9", 73.280, 73.000],
  ["M9", 73.280, 75.000],
  ["M9", 73.280, 77.000],
  ["M9", 73.280, 79.000],
  ["M9", 73.280, 81.000],
  ["M9", 73.280, 83.000],
  ["M9", 73.280, 117.000],
  ["M9", 73.280, 119.000],
  ["M9", 73.280, 121.000],
  ["M9", 73.280, 123.000],
  ["M9", 73.280, 125.000],
  ["M9", 73.280, 127.000],
  ["M9", 73.280, 129.000],
  ["M9", 73.280, 131.000],
  ["M9", 73.280, 133.000],
  ["M9", 73.280, 167.000],
  ["M9", 73.280, 169.000],
  ["M9", 73.280, 171.000],
  ["M9", 73.280, 173.000],
  ["M9", 73.280, 175.000],
  ["M9", 73.280, 177.000],
  ["M9", 73.280, 179.000],
  ["M9", 73.280, 181.000],
  ["M9", 73.280, 183.000],
  ["M9", 73.280, 217.000],
  ["M9", 73.280, 219.000],
  ["M9", 73.280, 221.000],
  ["M9", 73.280, 223.000],
  ["M9", 73.280, 225.000],
  ["M9", 73.280, 227.000],
  ["M9", 73.280, 229.000],
  ["M9", 73.280, 231.000],
  ["M9", 73.280, 233.000],
  ["M9", 127.280, 17.000],
  ["M9", 127.280, 19.000],
  ["M9", 127.280, 21.000],
  ["M9", 127.280, 23.000],
  ["M9", 127.280, 25.000],
  ["M9", 127.280, 27.000],
  ["M9", 127.280, 29.000],
  ["M9", 127.280, 31.000],
  ["M9", 127.280, 33.000],
  ["M9", 127.280, 67.000],
  ["M9", 127.280, 69.000],
  ["M9", 127.280, 71.000],
  ["M9", 127.280, 73.000],
  ["M9", 127.280, 75.000],
  ["M9", 127.280, 77.000],
  ["M9", 127.280, 79.000],
  ["M9", 127.280, 81.000],
  ["M9", 127.280, 83.000],
  ["M9", 127.280, 117.000],
  ["M9", 127.280, 119.000],
  ["M9", 127.280, 121.000],
  ["M9", 127.280, 123.000],
  ["M9", 127.280, 125.000],
  ["M9", 127.280, 127.000],
  ["M9", 127.280, 129.000],
  ["M9", 127.280, 131.000],
  ["M9", 127.280, 133.000],
  ["M9", 127.280, 167.000],
  ["M9", 127.280, 169.000],
  ["M9", 127.280, 171.000],
  ["M9", 127.280, 173.000],
  ["M9", 127.280, 175.000],
  ["M9", 127.280, 177.000],
  ["M9", 127.280, 179.000],
  ["M9", 127.280, 181.000],
  ["M9", 127.280, 183.000],
  ["M9", 127.280, 217.000],
  ["M9", 127.280, 219.000],
  ["M9", 127.280, 221.000],
  ["M9", 127.280, 223.000],
  ["M9", 127.280, 225.000],
  ["M9", 127.280, 227.000],
  ["M9", 127.280, 229.000],
  ["M9", 127.280, 231.000],
  ["M9", 127.280, 233.000],
  ["M9", 170.480, 17.000],
  ["M9", 170.480, 19.000],
  ["M9", 170.480, 21.000],
  ["M9", 170.480, 23.000],
  ["M9", 170.480, 25.000],
  ["M9", 170.480, 27.000],
  ["M9", 170.480, 29.000],
  ["M9", 170.480, 31.000],
  ["M9", 170.480, 33.000],
  ["M9", 181.280, 17.000],
  ["M9", 181.280, 19.000],
  ["M9", 181.280, 21.000],
  ["M9", 181.280, 23.000],
  ["M9", 181.280, 25.000],
  ["M9", 181.280, 27.000],
  ["M9", 181.280, 29.000],
  ["M9", 181.280, 31.000],
  ["M9", 181.280, 33.000],
  ["M9", 170.480, 67.000],
  ["M9", 170.480, 69.000],
  ["M9", 170.480, 71.000],
  ["M9", 170.480, 73.000],
  ["M9", 170.480, 75.000],
  ["M9", 170.480, 77.000],
  ["M9", 170.480, 79.000],
  ["M9", 170.480, 81.000],
  ["M9", 170.480, 83.000],
  ["M9", 181.280, 67.000],
  ["M9", 181.280, 69.000],
  ["M9", 181.280, 71.000],
  ["M9", 181.280, 73.000],
  ["M9", 181.280, 75.000],
  ["M9", 181.280, 77.000],
  ["M9", 181.280, 79.000],
  ["M9", 181.280, 81.000],
  ["M9", 181.280, 83.000],
  ["M9", 170.480, 117.000],
  ["M9", 170.480, 119.000],
  ["M9", 170.480, 121.000],
  ["M9", 170.480, 123.000],
  ["M9", 170.480, 125.000],
  ["M9", 170.480, 127.000],
  ["M9", 170.480, 129.000],
  ["M9", 170.480, 131.000],
  ["M9", 170.480, 133.000],
  ["M9", 181.280, 117.000],
  ["M9", 181.280, 119.000],
  ["M9", 181.280, 121.000],
  ["M9", 181.280, 123.000],
  ["M9", 181.280, 125.000],
  ["M9", 181.280, 127.000],
  ["M9", 181.280, 129.000],
  ["M9", 181.280, 131.000],
  ["M9", 181.280, 133.000],
  ["M9", 170.480, 167.000],
  ["M9", 170.480, 169.000],
  ["M9", 170.480, 171.000],
  ["M9", 170.480, 173.000],
  ["M9", 170.480, 175.000],
  ["M9", 170.480, 177.000],
  ["M9", 170.480, 179.000],
  ["M9", 170.480, 181.000],
  ["M9", 170.480, 183.000],
  ["M9", 181.280, 167.000],
  ["M9", 181.280, 169.000],
  ["M9", 181.280, 171.000],
  ["M9", 181.280, 173.000],
  ["M9", 181.280, 175.000],
  ["M9", 181.280, 177.000],
  ["M9", 181.280, 179.000],
  ["M9", 181.280, 181.000],
  ["M9", 181.280, 183.000],
  ["M9", 170.480, 217.000],
  ["M9", 170.480, 219.000],
  ["M9", 170.480, 221.000],
  ["M9", 170.480, 223.000],
  ["M9", 170.480, 225.000],
  ["M9", 170.480, 227.000],
  ["M9", 170.480, 229.000],
  ["M9", 170.480, 231.000],
  ["M9", 170.480, 233.000],
  ["M9", 181.280, 217.000],
  ["M9", 181.280, 219.000],
  ["M9", 181.280, 221.000],
  ["M9", 181.280, 223.000],
  ["M9", 181.280, 225.000],
  ["M9", 181.280, 227.000],
  ["M9", 181.280, 229.000],
  ["M9", 181.280, 231.000],
  ["M9", 181.280, 233.000],
  ["M9", 224.480, 17.000],
  ["M9", 224.480, 19.000],
  ["M9", 224.480, 21.000],
  ["M9", 224.480, 23.000],
  ["M9", 224.480, 25.000],
  ["M9", 224.480, 27.000],
  ["M9", 224.480, 29.000],
  ["M9", 224.480, 31.000],
  ["M9", 224.480, 33.000],
  ["M9", 224.480, 67.000],
  ["M9", 224.480, 69.000],
  ["M9", 224.480, 71.000],
  ["M9", 224.480, 73.000],
  ["M9", 224.480, 75.000],
  ["M9", 224.480, 77.000],
  ["M9", 224.480, 79.000],
  ["M9", 224.480, 81.000],
  ["M9", 224.480, 83.000],
  ["M9", 224.480, 117.000],
  ["M9", 224.480, 119.000],
  ["M9", 224.480, 121.000],
  ["M9", 224.480, 123.000],
  ["M9", 224.480, 125.000],
  ["M9", 224.480, 127.000],
  ["M9", 224.480, 129.000],
  ["M9", 224.480, 131.000],
  ["M9", 224.480, 133.000],
  ["M9", 224.480, 167.000],
  ["M9", 224.480, 169.000],
  ["M9", 224.480, 171.000],
  ["M9", 224.480, 173.000],
  ["M9", 224.480, 175.000],
  ["M9", 224.480, 177.000],
  ["M9", 224.480, 179.000],
  ["M9", 224.480, 181.000],
  ["M9", 224.480, 183.000],
  ["M9", 224.480, 217.000],
  ["M9", 224.480, 219.000],
  ["M9", 224.480, 221.000],
  ["M9", 224.480, 223.000],
  ["M9", 224.480, 225.000],
  ["M9", 224.480, 227.000],
  ["M9", 224.480, 229.000],
  ["M9", 224.480, 231.000],
  ["M9", 224.480, 233.000],
  ["M9", 267.680, 17.000],
  ["M9", 267.680, 19.000],
  ["M9", 267.680, 21.000],
  ["M9", 267.680, 23.000],
  ["M9", 267.680, 25.000],
  ["M9", 267.680, 27.000],
  ["M9", 267.680, 29.000],
  ["M9", 267.680, 31.000],
  ["M9", 267.680, 33.000],
  ["M9", 278.480, 17.000],
  ["M9", 278.480, 19.000],
  ["M9", 278.480, 21.000],
  ["M9", 278.480, 23.000],
  ["M9", 278.480, 25.000],
  ["M9", 278.480, 27.000],
  ["M9", 278.480, 29.000],
  ["M9", 278.480, 31.000],
  ["M9", 278.480, 33.000],
  ["M9", 267.680, 67.000],
  ["M9", 267.680, 69.000],
  ["M9", 267.680, 71.000],
  ["M9", 267.680, 73.000],
  ["M9", 267.680, 75.000],
  ["M9", 267.680, 77.000],
  ["M9", 267.680, 79.000],
  ["M9", 267.680, 81.000],
  ["M9", 267.680, 83.000],
  ["M9", 278.480, 67.000],
  ["M9", 278.480, 69.000],
  ["M9", 278.480, 71.000],
  ["M9", 278.480, 73.000],
  ["M9", 278.480, 75.000],
  ["M9", 278.480, 77.000],
  ["M9", 278.480, 79.000],
  ["M9", 278.480, 81.000],
  ["M9", 278.480, 83.000],
  ["M9", 267.680, 117.000],
  ["M9", 267.680, 119.000],
  ["M9", 267.680, 121.000],
  ["M9", 267.680, 123.000],
  ["M9", 267.680, 125.000],
  ["M9", 267.680, 127.000],
  ["M9", 267.680, 129.000],
  ["M9", 267.680, 131.000],
  ["M9", 267.680, 133.000],
  ["M9", 278.480, 117.000],
  ["M9", 278.480, 119.000],
  ["M9", 278.480, 121.000],
  ["M9", 278.480, 123.000],
  ["M9", 278.480, 125.000],
  ["M9", 278.480, 127.000],
  ["M9", 278.480, 129.000],
  ["M9", 278.480, 131.000],
  ["M9", 278.480, 133.000],
  ["M9", 267.680, 167.000],
  ["M9", 267.680, 169.000],
  ["M9", 267.680, 171.000],
  ["M9", 267.680, 173.000],
  ["M9", 267.680, 175.000],
  ["M9", 267.680, 177.000],
  ["M9", 267.680, 179.000],
  ["M9", 267.680, 181.000],
  ["M9", 267.680, 183.000],
  ["M9", 278.480, 167.000],
  ["M9", 278.480, 169.000],
  ["M9", 278.480, 171.000],
  ["M9", 278.480, 173.000],
  ["M9", 278.480, 175.000],
  ["M9", 278.480, 177.000],
  ["M9", 278.480, 179.000],
  ["M9", 278.480, 181.000],
  ["M9", 278.480, 183.000],
  ["M9", 267.680, 217.000],
  ["M9", 267.680, 219.000],
  ["M9", 267.680, 221.000],
  ["M9", 267.680, 223.000],
  ["M9", 267.680, 225.000],
  ["M9", 267.680, 227.000],
  ["M9", 267.680, 229.000],
  ["M9", 267.680, 231.000],
  ["M9", 267.680, 233.000],
  ["M9", 278.480, 217.000],
  ["M9", 278.480, 219.000],
  ["M9", 278.480, 221.000],
  ["M9", 278.480, 223.000],
  ["M9", 278.480, 225.000],
  ["M9", 278.480, 227.000],
  ["M9", 278.480, 229.000],
  ["M9", 278.480, 231.000],
  ["M9", 278.480, 233.000],
  ["M9", 321.680, 17.000],
  ["M9", 321.680, 19.000],
  ["M9", 321.680, 21.000],
  ["M9", 321.680, 23.000],
  ["M9", 321.680, 25.000],
  ["M9", 321.680, 27.000],
  ["M9", 321.680, 29.000],
  ["M9", 321.680, 31.000],
  ["M9", 321.680, 33.000],
  ["M9", 332.480, 17.000],
  ["M9", 332.480, 19.000],
  ["M9", 332.480, 21.000],
  ["M9", 332.480, 23.000],
  ["M9", 332.480, 25.000],
  ["M9", 332.480, 27.000],
  ["M9", 332.480, 29.000],
  ["M9", 332.480, 31.000],
  ["M9", 332.480, 33.000],
  ["M9", 321.680, 67.000],
  ["M9", 321.680, 69.000],
  ["M9", 321.680, 71.000],
  ["M9", 321.680, 73.000],
  ["M9", 321.680, 75.000],
  ["M9", 321.680, 77.000],
  ["M9", 321.680, 79.000],
  ["M9", 321.680, 81.000],
  ["M9", 321.680, 83.000],
  ["M9", 332.480, 67.000],
  ["M9", 332.480, 69.000],
  ["M9", 332.480, 71.000],
  ["M9", 332.480, 73.000],
  ["M9", 332.480, 75.000],
  ["M9", 332.480, 77.000],
  ["M9", 332.480, 79.000],
  ["M9", 332.480, 81.000],
  ["M9", 332.480, 83.000],
  ["M9", 321.680, 117.000],
  ["M9", 321.680, 119.000],
  ["M9", 321.680, 121.000],
  ["M9", 321.680, 123.000],
  ["M9", 321.680, 125.000],
  ["M9", 321.680, 127.000],
  ["M9", 321.680, 129.000],
  ["M9", 321.680, 131.000],
  ["M9", 321.680, 133.000],
  ["M9", 332.480, 117.000],
  ["M9", 332.480, 119.000],
  ["M9", 332.480, 121.000],
  ["M9", 332.480, 123.000],
  ["M9", 332.480, 125.000],
  ["M9", 332.480, 127.000],
  ["M9", 332.480, 129.000],
  ["M9", 332.480, 131.000],
  ["M9", 332.480, 133.000],
  ["M9", 321.680, 167.000],
  ["M9", 321.680, 169.000],
  ["M9", 321.680, 171.000],
  ["M9", 321.680, 173.000],
  ["M9", 321.680, 175.000],
  ["M9", 321.680, 177.000],
  ["M9", 321.680, 179.000],
  ["M9", 321.680, 181.000],
  ["M9", 321.680, 183.000],
  ["M9", 332.480, 167.000],
  ["M9", 332.480, 169.000],
  ["M9", 332.480, 171.000],
  ["M9", 332.480, 173.000],
  ["M9", 332.480, 175.000],
  ["M9", 332.480, 177.000],
  ["M9", 332.480, 179.000],
  ["M9", 332.480, 181.000],
  ["M9", 332.480, 183.000],
  ["M9", 321.680, 217.000],
  ["M9", 321.680, 219.000],
  ["M9", 321.680, 221.000],
  ["M9", 321.680, 223.000],
  ["M9", 321.680, 225.000],
  ["M9", 321.680, 227.000],
  ["M9", 321.680, 229.000],
  ["M9", 321.680, 231.000],
  ["M9", 321.680, 233.000],
  ["M9", 332.480, 217.000],
  ["M9", 332.480, 219.000],
  ["M9", 332.480, 221.000],
  ["M9", 332.480, 223.000],
  ["M9", 332.480, 225.000],
  ["M9", 332.480, 227.000],
  ["M9", 332.480, 229.000],
  ["M9", 332.480, 231.000],
  ["M9", 332.480, 233.000],
  ["M9", 375.680, 17.000],
  ["M9", 375.680, 19.000],
  ["M9", 375.680, 21.000],
  ["M9", 375.680, 23.000],
  ["M9", 375.680, 25.000],
  ["M9", 375.680, 27.000],
  ["M9", 375.680, 29.000],
  ["M9", 375.680, 31.000],
  ["M9", 375.680, 33.000],
  ["M9", 375.680, 67.000],
  ["M9", 375.680, 69.000],
  ["M9", 375.680, 71.000],
  ["M9", 375.680, 73.000],
  ["M9", 375.680, 75.000],
  ["M9", 375.680, 77.000],
  ["M9", 375.680, 79.000],
  ["M9", 375.680, 81.000],
  ["M9", 375.680, 83.000],
  ["M9", 375.680, 117.000],
  ["M9", 375.680, 119.000],
  ["M9", 375.680, 121.000],
  ["M9", 375.680, 123.000],
  ["M9", 375.680, 125.000],
  ["M9", 375.680, 127.000],
  ["M9", 375.680, 129.000],
  ["M9", 375.680, 131.000],
  ["M9", 375.680, 133.000],
  ["M9", 375.680, 167.000],
  ["M9", 375.680, 169.000],
  ["M9", 375.680, 171.000],
  ["M9", 375.680, 173.000],
  ["M9", 375.680, 175.000],
  ["M9", 375.680, 177.000],
  ["M9", 375.680, 179.000],
  ["M9", 375.680, 181.000],
  ["M9", 375.680, 183.000],
  ["M9", 375.680, 217.000],
  ["M9", 375.680, 219.000],
  ["M9", 375.680, 221.000],
  ["M9", 375.680, 223.000],
  ["M9", 375.680, 225.000],
  ["M9", 375.680, 227.000],
  ["M9", 375.680, 229.000],
  ["M9", 375.680, 231.000],
  ["M9", 375.680, 233.000],
]
sources.VSS = [
  ["M9", 46.280, 42.000],
  ["M9", 46.280, 44.000],
  ["M9", 46.280, 46.000],
  ["M9", 46.280, 48.000],
  ["M9", 46.280, 50.000],
  ["M9", 46.280, 52.000],
  ["M9", 46.280, 54.000],
  ["M9", 46.280, 56.000],
  ["M9", 46.280, 58.000],
  ["M9", 57.080, 42.000],
  ["M9", 57.080, 44.000],
  ["M9", 57.080, 46.000],
  ["M9", 57.080, 48.000],
  ["M9", 57.080, 50.000],
  ["M9", 57.080, 52.000],
  ["M9", 57.080, 54.000],
  ["M9", 57.080, 56.000],
  ["M9", 57.080, 58.000],
  ["M9", 46.280, 92.000],
  ["M9", 46.280, 94.000],
  ["M9", 46.280, 96.000],
  ["M9", 46.280, 98.000],
  ["M9", 46.280, 100.000],
  ["M9", 46.280, 102.000],
  ["M9", 46.280, 104.000],
  ["M9", 46.280, 106.000],
  ["M9", 46.280, 108.000],
  ["M9", 57.080, 92.000],
  ["M9", 57.080, 94.000],
  ["M9", 57.080, 96.000],
  ["M9", 57.080, 98.000],
  ["M9", 57.080, 100.000],
  ["M9", 57.080, 102.000],
  ["M9", 57.080, 104.000],
  ["M9", 57.080, 106.000],
  ["M9", 57.080, 108.000],
  ["M9", 46.280, 142.000],
  ["M9", 46.280, 144.000],
  ["M9", 46.280, 146.000],
  ["M9", 46.280, 148.000],
  ["M9", 46.280, 150.000],
  ["M9", 46.280, 152.000],
  ["M9", 46.280, 154.000],
  ["M9", 46.280, 156.000],
  ["M9", 46.280, 158.000],
  ["M9", 57.080, 142.000],
  ["M9", 57.080, 144.000],
  ["M9", 57.080, 146.000],
  ["M9", 57.080, 148.000],
  ["M9", 57.080, 150.000],
  ["M9", 57.080, 152.000],
  ["M9", 57.080, 154.000],
  ["M9", 57.080, 156.000],
  ["M9", 57.080, 158.000],
  ["M9", 46.280, 192.000],
  ["M9", 46.280, 194.000],
  ["M9", 46.280, 196.000],
  ["M9", 46.280, 198.000],
  ["M9", 46.280, 200.000],
  ["M9", 46.280, 202.000],
  ["M9", 46.280, 204.000],
  ["M9", 46.280, 206.000],
  ["M9", 46.280, 208.000],
  ["M9", 57.080, 192.000],
  ["M9", 57.080, 194.000],
  ["M9", 57.080, 196.000],
  ["M9", 57.080, 198.000],
  ["M9", 57.080, 200.000],
  ["M9", 57.080, 202.000],
  ["M9", 57.080, 204.000],
  ["M9", 57.080, 206.000],
  ["M9", 57.080, 208.000],
  ["M9", 46.280, 242.000],
  ["M9", 46.280, 244.000],
  ["M9", 46.280, 246.000],
  ["M9", 46.280, 248.000],
  ["M9", 46.280, 250.000],
  ["M9", 46.280, 252.000],
  ["M9", 46.280, 254.000],
  ["M9", 46.280, 256.000],
  ["M9", 46.280, 258.000],
  ["M9", 57.080, 242.000],
  ["M9", 57.080, 244.000],
  ["M9", 57.080, 246.000],
  ["M9", 57.080, 248.000],
  ["M9", 57.080, 250.000],
  ["M9", 57.080, 252.000],
  ["M9", 57.080, 254.000],
  ["M9", 57.080, 256.000],
  ["M9", 57.080, 258.000],
  ["M9", 100.280, 42.000],
  ["M9", 100.280, 44.000],
  ["M9", 100.280, 46.000],
  ["M9", 100.280, 48.000],
  ["M9", 100.280, 50.000],
  ["M9", 100.280, 52.000],
  ["M9", 100.280, 54.000],
  ["M9", 100.280, 56.000],
  ["M9", 100.280, 58.000],
  ["M9", 100.280, 92.000],
  ["M9", 100.280, 94.000],
  ["M9", 100.280, 96.000],
  ["M9", 100.280, 98.000],
  ["M9", 100.280, 100.000],
  ["M9", 100.280, 102.000],
  ["M9", 100.280, 104.000],
  ["M9", 100.280, 106.000],
  ["M9", 100.280, 108.000],
  ["M9", 100.280, 142.000],
  ["M9", 100.280, 144.000],
  ["M9", 100.280, 146.000],
  ["M9", 100.280, 148.000],
  ["M9", 100.280, 150.000],
  ["M9", 100.280, 152.000],
  ["M9", 100.280, 154.000],
  ["M9", 100.280, 156.000],
  ["M9", 100.280, 158.000],
  ["M9", 100.280, 192.000],
  ["M9", 100.280, 194.000],
  ["M9", 100.280, 196.000],
  ["M9", 100.280, 198.000],
  ["M9", 100.280, 200.000],
  ["M9", 100.280, 202.000],
  ["M9", 100.280, 204.000],
  ["M9", 100.280, 206.000],
  ["M9", 100.280, 208.000],
  ["M9", 100.280, 242.000],
  ["M9", 100.280, 244.000],
  ["M9", 100.280, 246.000],
  ["M9", 100.280, 248.000],
  ["M9", 100.280, 250.000],
  ["M9", 100.280, 252.000],
  ["M9", 100.280, 254.000],
  ["M9", 100.280, 256.000],
  ["M9", 100.280, 258.000],
  ["M9", 143.480, 42.000],
  ["M9", 143.480, 44.000],
  ["M9", 143.480, 46.000],
  ["M9", 143.480, 48.000],
  ["M9", 143.480, 50.000],
  ["M9", 143.480, 52.000],
  ["M9", 143.480, 54.000],
  ["M9", 143.480, 56.000],
  ["M9", 143.480, 58.000],
  ["M9", 154.280, 42.000],
  ["M9", 154.280, 44.000],
  ["M9", 154.280, 46.000],
  ["M9", 154.280, 48.000],
  ["M9", 154.280, 50.000],
  ["M9", 154.280, 52.000],
  ["M9", 154.280, 54.000],
  ["M9", 154.280, 56.000],
  ["M9", 154.280, 58.000],
  ["M9", 143.480, 92.000],
  ["M9", 143.480, 94.000],
  ["M9", 143.480, 96.000],
  ["M9", 143.480, 98.000],
  ["M9", 143.480, 100.000],
  ["M9", 143.480, 102.000],
  ["M9", 143.480, 104.000],
  ["M9", 143.480, 106.000],
  ["M9", 143.480, 108.000],
  ["M9", 154.280, 92.000],
  ["M9", 154.280, 94.000],
  ["M9", 154.280, 96.000],
  ["M9", 154.280, 98.000],
  ["M9", 154.280, 100.000],
  ["M9", 154.280, 102.000],
  ["M9", 154.280, 104.000],
  ["M9", 154.280, 106.000],
  ["M9", 154.280, 108.000],
  ["M9", 143.480, 142.000],
  ["M9", 143.480, 144.000],
  ["M9", 143.480, 146.000],
  ["M9", 143.480, 148.000],
  ["M9", 143.480, 150.000],
  ["M9", 143.480, 152.000],
  ["M9", 143.480, 154.000],
  ["M9", 143.480, 156.000],
  ["M9", 143.480, 158.000],
  ["M9", 154.280, 142.000],
  ["M9", 154.280, 144.000],
  ["M9", 154.280, 146.000],
  ["M9", 154.280, 148.000],
  ["M9", 154.280, 150.000],
  ["M9", 154.280, 152.000],
  ["M9", 154.280, 154.000],
  ["M9", 154.280, 156.000],
  ["M9", 154.280, 158.000],
  ["M9", 143.480, 192.000],
  ["M9", 143.480, 194.000],
  ["M9", 143.480, 196.000],
  ["M9", 143.480, 198.000],
  ["M9", 143.480, 200.000],
  ["M9", 143.480, 202.000],
  ["M9", 143.480, 204.000],
  ["M9", 143.480, 206.000],
  ["M9", 143.480, 208.000],
  ["M9", 154.280, 192.000],
  ["M9", 154.280, 194.000],
  ["M9", 154.280, 196.000],
  ["M9", 154.280, 198.000],
  ["M9", 154.280, 200.000],
  ["M9", 154.280, 202.000],
  ["M9", 154.280, 204.000],
  ["M9", 154.280, 206.000],
  ["M9", 154.280, 208.000],
  ["M9", 143.480, 242.000],
  ["M9", 143.480, 244.000],
  ["M9", 143.480, 246.000],
  ["M9", 143.480, 248.000],
  ["M9", 143.480, 250.000],
  ["M9", 143.480, 252.000],
  ["M9", 143.480, 254.000],
  ["M9", 143.480, 256.000],
  ["M9", 143.480, 258.000],
  ["M9", 154.280, 242.000],
  ["M9", 154.280, 244.000],
  ["M9", 154.280, 246.000],
  ["M9", 154.280, 248.000],
  ["M9", 154.280, 250.000],
  ["M9", 154.280, 252.000],
  ["M9", 154.280, 254.000],
  ["M9", 154.280, 256.000],
  ["M9", 154.280, 258.000],
  ["M9", 197.480, 42.000],
  ["M9", 197.480, 44.000],
  ["M9", 197.480, 46.000],
  ["M9", 197.480, 48.000],
  ["M9", 197.480, 50.000],
  ["M9", 197.480, 52.000],
  ["M9", 197.480, 54.000],
  ["M9", 197.480, 56.000],
  ["M9", 197.480, 58.000],
  ["M9", 197.480, 92.000],
  ["M9", 197.480, 94.000],
  ["M9", 197.480, 96.000],
  ["M9", 197.480, 98.000],
  ["M9", 197.480, 100.000],
  ["M9", 197.480, 102.000],
  ["M9", 197.480, 104.000],
  ["M9", 197.480, 106.000],
  ["M9", 197.480, 108.000],
  ["M9", 197.480, 142.000],
  ["M9", 197.480, 144.000],
  ["M9", 197.480, 146.000],
  ["M9", 197.480, 148.000],
  ["M9", 197.480, 150.000],
  ["M9", 197.480, 152.000],
  ["M9", 197.480, 154.000],
  ["M9", 197.480, 156.000],
  ["M9", 197.480, 158.000],
  ["M9", 197.480, 192.000],
  ["M9", 197.480, 194.000],
  ["M9", 197.480, 196.000],
  ["M9", 197.480, 198.000],
  ["M9", 197.480, 200.000],
  ["M9", 197.480, 202.000],
  ["M9", 197.480, 204.000],
  ["M9", 197.480, 206.000],
  ["M9", 197.480, 208.000],
  ["M9", 197.480, 242.000],
  ["M9", 197.480, 244.000],
  ["M9", 197.480, 246.000],
  ["M9", 197.480, 248.000],
  ["M9", 197.480, 250.000],
  ["M9", 197.480, 252.000],
  ["M9", 197.480, 254.000],
  ["M9", 197.480, 256.000],
  ["M9", 197.480, 258.000],
  ["M9", 251.480, 42.000],
  ["M9", 251.480, 44.000],
  ["M9", 251.480, 46.000],
  ["M9", 251.480, 48.000],
  ["M9", 251.480, 50.000],
  ["M9", 251.480, 52.000],
  ["M9", 251.480, 54.000],
  ["M9", 251.480, 56.000],
  ["M9", 251.480, 58.000],
  ["M9", 251.480, 92.000],
  ["M9", 251.480, 94.000],
  ["M9", 251.480, 96.000],
  ["M9", 251.480, 98.000],
  ["M9", 251.480, 100.000],
  ["M9", 251.480, 102.000],
  ["M9", 251.480, 104.000],
  ["M9", 251.480, 106.000],
  ["M9", 251.480, 108.000],
  ["M9", 251.480, 142.000],
  ["M9", 251.480, 144.000],
  ["M9", 251.480, 146.000],
  ["M9", 251.480, 148.000],
  ["M9", 251.480, 150.000],
  ["M9", 251.480, 152.000],
  ["M9", 251.480, 154.000],
  ["M9", 251.480, 156.000],
  ["M9", 251.480, 158.000],
  ["M9", 251.480, 192.000],
  ["M9", 251.480, 194.000],
  ["M9", 251.480, 196.000],
  ["M9", 251.480, 198.000],
  ["M9", 251.480, 200.000],
  ["M9", 251.480, 202.000],
  ["M9", 251.480, 204.000],
  ["M9", 251.480, 206.000],
  ["M9", 251.480, 208.000],
  ["M9", 251.480, 242.000],
  ["M9", 251.480, 244.000],
  ["M9", 251.480, 246.000],
  ["M9", 251.480, 248.000],
  ["M9", 251.480, 250.000],
  ["M9", 251.480, 252.000],
  ["M9", 251.480, 254.000],
  ["M9", 251.480, 256.000],
  ["M9", 251.480, 258.000],
  ["M9", 294.680, 42.000],
  ["M9", 294.680, 44.000],
  ["M9", 294.680, 46.000],
  ["M9", 294.680, 48.000],
  ["M9", 294.680, 50.000],
  ["M9", 294.680, 52.000],
  ["M9", 294.680, 54.000],
  ["M9", 294.680, 56.000],
  ["M9", 294.680, 58.000],
  ["M9", 305.480, 42.000],
  ["M9", 305.480, 44.000],
  ["M9", 305.480, 46.000],
  ["M9", 305.480, 48.000],
  ["M9", 305.480, 50.000],
  ["M9", 305.480, 52.000],
  ["M9", 305.480, 54.000],
  ["M9", 305.480, 56.000],
  ["M9", 305.480, 58.000],
  ["M9", 294.680, 92.000],
  ["M9", 294.680, 94.000],
  ["M9", 294.680, 96.000],
  ["M9", 294.680, 98.000],
  ["M9", 294.680, 100.000],
  ["M9", 294.680, 102.000],
  ["M9", 294.680, 104.000],
  ["M9", 294.680, 106.000],
  ["M9", 294.680, 108.000],
  ["M9", 305.480, 92.000],
  ["M9", 305.480, 94.000],
  ["M9", 305.480, 96.000],
  ["M9", 305.480, 98.000],
  ["M9", 305.480, 100.000],
  ["M9", 305.480, 102.000],
  ["M9", 305.480, 104.000],
  ["M9", 305.480, 106.000],
  ["M9", 305.480, 108.000],
  ["M9", 294.680, 142.000],
  ["M9", 294.680, 144.000],
  ["M9", 294.680, 146.000],
  ["M9", 294.680, 148.000],
  ["M9", 294.680, 150.000],
  ["M9", 294.680, 152.000],
  ["M9", 294.680, 154.000],
  ["M9", 294.680, 156.000],
  ["M9", 294.680, 158.000],
  ["M9", 305.480, 142.000],
  ["M9", 305.480, 144.000],
  ["M9", 305.480, 146.000],
  ["M9", 305.480, 148.000],
  ["M9", 305.480, 150.000],
  ["M9", 305.480, 152.000],
  ["M9", 305.480, 154.000],
  ["M9", 305.480, 156.000],
  ["M9", 305.480, 158.000],
  ["M9", 294.680, 192.000],
  ["M9", 294.680, 194.000],
  ["M9", 294.680, 196.000],
  ["M9", 294.680, 198.000],
  ["M9", 294.680, 200.000],
  ["M9", 294.680, 202.000],
  ["M9", 294.680, 204.000],
  ["M9", 294.680, 206.000],
  ["M9", 294.680, 208.000],
  ["M9", 305.480, 192.000],
  ["M9", 305.480, 194.000],
  ["M9", 305.480, 196.000],
  ["M9", 305.480, 198.000],
  ["M9", 305.480, 200.000],
  ["M9", 305.480, 202.000],
  ["M9", 305.480, 204.000],
  ["M9", 305.480, 206.000],
  ["M9", 305.480, 208.000],
  ["M9", 294.680, 242.000],
  ["M9", 294.680, 244.000],
  ["M9", 294.680, 246.000],
  ["M9", 294.680, 248.000],
  ["M9", 294.680, 250.000],
  ["M9", 294.680, 252.000],
  ["M9", 294.680, 254.000],
  ["M9", 294.680, 256.000],
  ["M9", 294.680, 258.000],
  ["M9", 305.480, 242.000],
  ["M9", 305.480, 244.000],
  ["M9", 305.480, 246.000],
  ["M9", 305.480, 248.000],
  ["M9", 305.480, 250.000],
  ["M9", 305.480, 252.000],
  ["M9", 305.480, 254.000],
  ["M9", 305.480, 256.000],
  ["M9", 305.480, 258.000],
  ["M9", 348.680, 42.000],
  ["M9", 348.680, 44.000],
  ["M9", 348.680, 46.000],
  ["M9", 348.680, 48.000],
  ["M9", 348.680, 50.000],
  ["M9", 348.680, 52.000],
  ["M9", 348.680, 54.000],
  ["M9", 348.680, 56.000],
  ["M9", 348.680, 58.000],
  ["M9", 348.680, 92.000],
  ["M9", 348.680, 94.000],
  ["M9", 348.680, 96.000],
  ["M9", 348.680, 98.000],
  ["M9", 348.680, 100.000],
  ["M9", 348.680, 102.000],
  ["M9", 348.680, 104.000],
  ["M9", 348.680, 106.000],
  ["M9", 348.680, 108.000],
  ["M9", 348.680, 142.000],
  ["M9", 348.680, 144.000],
  ["M9", 348.680, 146.000],
  ["M9", 348.680, 148.000],
  ["M9", 348.680, 150.000],
  ["M9", 348.680, 152.000],
  ["M9", 348.680, 154.000],
  ["M9", 348.680, 156.000],
  ["M9", 348.680, 158.000],
  ["M9", 348.680, 192.000],
  ["M9", 348.680, 194.000],
  ["M9", 348.680, 196.000],
  ["M9", 348.680, 198.000],
  ["M9", 348.680, 200.000],
  ["M9", 348.680, 202.000],
  ["M9", 348.680, 204.000],
  ["M9", 348.680, 206.000],
  ["M9", 348.680, 208.000],
  ["M9", 348.680, 242.000],
  ["M9", 348.680, 244.000],
  ["M9", 348.680, 246.000],
  ["M9", 348.680, 248.000],
  ["M9", 348.680, 250.000],
  ["M9", 348.680, 252.000],
  ["M9", 348.680, 254.000],
  ["M9", 348.680, 256.000],
  ["M9", 348.680, 258.000],
]

# SCAN PIPELINE
# The release bench holds scan_in low and leaves scan_out unread, so this bench drives the scan pins in
# functional mode and checks each chain's two pipeline registers in the RTL, where the chains are not
# stitched yet.
[[extra_bench]]
top = "lpm_top_scan_pipeline_tb"
files = ["build/speed_1200/src/tests/speed_1200/lpm_top_scan_pipeline_tb.sv"]
plusargs = ["+seed=1"]
