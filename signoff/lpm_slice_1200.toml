include = "signoff/lpm_slice_1200.limits.toml"
design = "designs/lpm_slice_1200.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# LAYOUT
[files]
synth = "build/lpm_slice_1200/1_synth.v"
odb = "build/lpm_slice_1200/6_final.odb"
gds = "build/lpm_slice_1200/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lpm_slice_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_slice_shift.sdc"]

# PORT BUDGETS
# The spine launches and captures in registers next to the slice and takes 40% of the cycle on each
# side (333 ps at 1.2 GHz). In shift it takes 30% of the 10 ns cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The spine's core reset register drives rst_n, which enters one reset register in the slice.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The scan ports run through the spine to the scan pipeline registers beside the top's pins, whose
# wires take 40% of the shift cycle.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The spine's capture registers rely on the slice holding each result port until the split after its
# mean clock: 37 ps at slow, 20 at typical and 7 at fast, set per corner in the SDC. The entry gives
# the smallest, which the SDC's value meets at every corner.
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [-0.007, 0.333]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [-0.007, 3.0]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In functional operation the scan ports run to the scan pipeline registers beside the top's east
# pins, a whole cycle away. Each budget is the spine's share of that register path.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.333]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.5]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into four chains after global placement"

# OWN CHECKS
# The placed database is taken as built. The check holds the 1.2 slice to its own utilization bounds.
[[fault]]
name = "floorplan_bad"
build = "env PLACED_ODB=build/lpm_slice_1200/3_place.odb BAD_ODB=build/lpm_slice_1200/3_place.odb openroad -no_init -no_splash -exit tests/cases/floorplan_bad.tcl"
command = "make speed-1200-slice-floorplan"
says = "FAIL macro orientation"
release = true
needs = ["build/lpm_slice_1200/2_floorplan.odb", "build/lpm_slice_1200/3_place.odb"]

# IR ANALYSIS
# The specification's macro powers scaled to 1.2 GHz (3 mW and 1 mW at 1.0 GHz), added to each macro
# instance.
[power]
macro_mw.fakeram_256x128 = 3.6
macro_mw.fakeram7_256x32 = 1.2

# CONFIGURATION WRITE BENCH
# Requests in every cycle around configuration writes that change O, S or both, on all four pipelines.
# Each result must carry the old O and S before the write's point and the new ones after it.
[[extra_bench]]
top = "lpm_select_lag_tb"
files = ["build/speed_1200/src/rtl/lpm_bit_sync.sv",
         "build/speed_1200/src/rtl/lpm_clock_gate.sv",
         "build/speed_1200/src/rtl/lpm_reset_sync.sv",
         "build/speed_1200/src/rtl/lpm_ring_node.sv",
         "build/speed_1200/src/rtl/lpm_write_crossing.sv",
         "build/speed_1200/src/rtl/lpm_tap_control.sv",
         "build/speed_1200/src/rtl/lpm_pipe_port.sv",
         "build/speed_1200/src/rtl/lpm_top.sv",
         "build/speed_1200/src/tb/lpm_ref_pkg.sv",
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
files = ["build/speed_1200/src/rtl/lpm_bit_sync.sv",
         "build/speed_1200/src/rtl/lpm_clock_gate.sv",
         "build/speed_1200/src/rtl/lpm_reset_sync.sv",
         "build/speed_1200/src/rtl/lpm_ring_node.sv",
         "build/speed_1200/src/rtl/lpm_write_crossing.sv",
         "build/speed_1200/src/rtl/lpm_tap_control.sv",
         "build/speed_1200/src/rtl/lpm_pipe_port.sv",
         "build/speed_1200/src/rtl/lpm_top.sv",
         "build/speed_1200/src/tb/lpm_ref_pkg.sv",
         "tests/write_keep/lpm_write_keep_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# The ring reset clears the request as in release 1.1. Coverage and mutants take a failing run of an extra
# bench as an error, so the write keep bench is run by itself on the planted copy.
[[fault]]
name = "write_keep_bad"
build = "patch -p1 -d build/speed_1200/src < tests/cases/write_keep_bad.patch"
command = "make speed-1200-write-keep-bench"
says = "WRITE KEEP BENCH FAIL"
