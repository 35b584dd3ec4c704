include = "signoff/lpm_slice_hash_select.limits.toml"
design = "designs/lpm_slice_hash_select.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# LAYOUT
[files]
synth = "build/lpm_slice_hash_select/1_synth.v"
odb = "build/lpm_slice_hash_select/6_final.odb"
gds = "build/lpm_slice_hash_select/6_final.gds"

# FROZEN RELEASE LAYOUT
# The ECO starts from release 1.0's routed slice before fill, since the final database is filled and has
# no free site for the new cells.
[frozen]
start = "build/lpm_slice/5_4_mend.odb"
keep = ["pins", "outline", "placement"]
reason = """pins: the ports do not change, and the top's abstract and the spine's wires to each of the four \
instances meet them where release 1.0 put them. outline: die and core stay, so the four instances keep their \
places and channels in the top. placement: the new cells go into free sites of the routed slice, and no cell \
of release 1.0 moves or is removed. Logic is not kept, because the change adds flops and hash logic."""

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lpm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_slice_shift.sdc"]

# PORT BUDGETS
# The release's budgets. The request bits that the ECO registers take the request budget of the other
# request bits.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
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

# The scan ports run through the spine straight to the top's pins, which keep 30% of the shift cycle
# outside the top, so in shift the spine takes 40% on them.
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
input_ns = [0.0, 0.4]
output_ns = [-0.007, 0.4]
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

# In functional operation the scan ports run through the spine straight to the top's pins. Each
# budget is that path's: the top pin's own share and the spine's wires to it.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.4]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.75]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.75]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out[2]"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.74]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out[3]"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.78]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SCAN
# The ECO's new flops are scan flops in the same four chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into four chains after global placement, and the ECO stitches its new flops into the same chains"

# IR ANALYSIS
# The specification's macro powers for IR analysis, added to each macro instance.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# CONFIGURATION WRITE BENCH
# Requests in every cycle around configuration writes that change O, S or both, on all four pipelines.
# Each result must carry the old O and S before the write's point and the new ones after it.
[[extra_bench]]
top = "lpm_select_lag_tb"
files = ["build/hash_select/src/rtl/lpm_bit_sync.sv",
         "build/hash_select/src/rtl/lpm_clock_gate.sv",
         "build/hash_select/src/rtl/lpm_reset_sync.sv",
         "build/hash_select/src/rtl/lpm_ring_node.sv",
         "build/hash_select/src/rtl/lpm_write_crossing.sv",
         "build/hash_select/src/rtl/lpm_tap_control.sv",
         "build/hash_select/src/rtl/lpm_pipe_port.sv",
         "build/hash_select/src/rtl/lpm_top.sv",
         "build/hash_select/src/tb/lpm_ref_pkg.sv",
         "tests/hash_select/lpm_select_lag_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# S loaded one cycle after O.
[[fault]]
name = "select_lag_bad"
build = "patch -p1 -d build/hash_select/src < tests/cases/select_lag_bad.patch"
fails = "bench"
