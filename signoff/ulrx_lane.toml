include = "signoff/ulrx_lane.limits.toml"
design = "designs/ulrx_lane.json"

[files]
synth = "build/ulrx_lane/1_synth.v"
odb = "build/ulrx_lane/6_final.odb"
gds = "build/ulrx_lane/6_final.gds"

# STAGING BANKS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# MEMORIES OF THE MERGE
# The lane's bench is the top bench, whose merge instance needs these models.
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# MACRO POWER FOR IR
# A 256x128 macro draws about 2.82 mW from its Liberty figures at 1 GHz, so
# 0.2 mW is added to each to take the IR drop at 3 mW or more. The other
# macros are above 1.5 mW from Liberty alone.
[power]
macro_mw.fakeram_256x128 = 0.2

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ulrx_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulrx_lane.shift.sdc"]

# PORT BUDGETS
# Set from the top's placement: the lane input bus leaves a top register in
# the channel, the lane bus crosses up to about 250 um of strip to the merge.
[[timing.port]]
name = ["in_*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["out_*"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.55]

# The last reset pipeline stage takes 68 ps at SS beside the rst_n pin.
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["reg_*", "scan_*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# PORT DRIVE AND LOAD
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"
