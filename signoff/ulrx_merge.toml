include = "signoff/ulrx_merge.limits.toml"
design = "designs/ulrx_merge.json"

[files]
synth = "build/ulrx_merge/1_synth.v"
odb = "build/ulrx_merge/6_final.odb"
gds = "build/ulrx_merge/6_final.gds"

# BLOCK-ACK BANKS, BSR TABLE, DESCRIPTOR QUEUE
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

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
sdc = ["constraints/ulrx_merge.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulrx_merge.shift.sdc"]

# PORT BUDGETS
# Lane buses arrive after up to about 250 um of strip. The east ports keep the
# top's budgets plus 50 ps for the wire and port buffer in the east strip.
[[timing.port]]
name = ["lane*"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["buf_wr_*", "page_*", "desc_*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["ba_*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.2]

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

# UNREAD REGISTER BITS
[[allow]]
what = "unread_input"
names = ["reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]"]
reason = "no merge register has a field in bits 30 to 22 of a write"
