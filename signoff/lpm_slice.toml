include = "signoff/lpm_slice.limits.toml"
design = "designs/lpm_slice.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# LAYOUT
[files]
synth = "build/lpm_slice/1_synth.v"
odb = "build/lpm_slice/6_final.odb"
gds = "build/lpm_slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lpm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_slice_shift.sdc"]

# PORT BUDGETS
# The spine launches and captures in registers next to the slice and takes 40% of the cycle on each
# side. In shift it takes 30% of the 10 ns cycle.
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
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into four chains after global placement"

# UNREAD REQUEST BITS
# The member select reads only bits 2:0 of the flow hash. These source address and flow label bits
# reach none of them, since the CRC-32 polynomial gives them a zero term there, so no logic reads them.
[[allow]]
what = "unread_input"
names = ["req_data[15]", "req_data[16]", "req_data[17]", "req_data[27]", "req_data[31]",
         "req_data[32]", "req_data[33]", "req_data[34]", "req_data[35]", "req_data[52]",
         "req_data[53]", "req_data[54]", "req_data[55]", "req_data[83]", "req_data[88]",
         "req_data[89]", "req_data[90]", "req_data[102]", "req_data[103]", "req_data[104]",
         "req_data[105]", "req_data[121]", "req_data[134]", "req_data[143]", "req_data[152]",
         "req_data[153]", "req_data[154]", "req_data[159]"]
reason = "request bits with a zero term in flow hash bits 2:0, the only hash bits that the member select reads"

# IR ANALYSIS
# The specification's macro powers for IR analysis, added to each macro instance.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# OWN CHECKS
# The placed database is taken as built, so that make starts no flow stage in the copy.
[[fault]]
name = "floorplan_bad"
build = "env PLACED_ODB=build/lpm_slice/3_place.odb BAD_ODB=build/lpm_slice/3_place.odb openroad -no_init -no_splash -exit tests/cases/floorplan_bad.tcl"
command = "make slice-check --assume-old=build/lpm_slice/3_place.odb"
says = "FAIL macro orientation"
release = true
needs = ["build/lpm_slice/2_floorplan.odb", "build/lpm_slice/3_place.odb"]
