include = "signoff/ulrx_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ulrx_top/1_synth.v"
odb = "build/ulrx_top/6_final.odb"
gds = "build/ulrx_top/6_final.gds"

# HARDENED PARTITIONS
[[macro]]
name = "ulrx_lane"
lef = "build/ulrx_lane/views/ulrx_lane.lef"
gds = "build/ulrx_lane/6_final.gds"
lib = { slow = "build/ulrx_lane/views/ulrx_lane_ss.lib", typical = "build/ulrx_lane/views/ulrx_lane_tt.lib", fast = "build/ulrx_lane/views/ulrx_lane_ff.lib" }

[[macro]]
name = "ulrx_merge"
lef = "build/ulrx_merge/views/ulrx_merge.lef"
gds = "build/ulrx_merge/6_final.gds"
lib = { slow = "build/ulrx_merge/views/ulrx_merge_ss.lib", typical = "build/ulrx_merge/views/ulrx_merge_tt.lib", fast = "build/ulrx_merge/views/ulrx_merge_ff.lib" }

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ulrx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulrx_top.shift.sdc"]

# SCAN PORTS
# The project's own budget: that of the neighbouring PHY ports on clk, and
# the ring's 2 ns for the ring_clk chain, which this entry also covers.
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# TXRD STATIONS
# The stations are clocked 140 ps (north) and 65 ps (south) ahead of the
# top's other registers. txrd_in has a minimum input delay of 0 from the
# mean arrival, and with balanced stations all 544 inputs missed hold by
# 61 ps at FF. The long wires between the stations and the txrd_out budget
# take up the offset.
[[timing.offset]]
name = ["txrd_middle*_reg", "txrd_out*_reg"]
reason = "txrd stations clocked early on purpose, so that the txrd_in inputs meet hold with a zero minimum input delay"

# SHIFT MODE
# The 10 ns shift clock keeps each port's functional budget, the tightest of
# which is 400 ps.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# PORT DRIVE AND LOAD
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# CLOCK-DOMAIN CROSSINGS
# The register block and the ring node pass a four-phase request and
# acknowledge between clk and ring_clk. Address, write data and read data are
# held while a request is pending and taken under the synchronized handshake.
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg", "ring_ready_reg", "ring_request_reg"]
reason = "handshake and ready flags, each into a two-flop ulrx_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage[*]_reg"]
reason = "asynchronous ring reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage[*]_reg"]
reason = "asynchronous core reset into its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["read_data[*]_reg"]
to = ["ring_out_data[*]_reg"]
reason = "read data held from the acknowledge until the request falls, taken into ring_clk under the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["ring_write_reg", "ring_wdata[*]_reg", "ring_address[*]_reg"]
to = ["reg_write[*]_reg", "top_write_reg", "reg_wdata[*]_reg", "top_wdata[*]_reg", "reg_addr[*]_reg", "reg_valid[*]_reg", "top_address[*]_reg", "top_valid_reg", "u_reg_block.unmapped_done_reg"]
reason = "access held by the ring node while its request is pending, taken into clk under the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# SHORT MPDUS
# The write port, not the scoreboard engine, must limit the block with short
# QoS MPDUs too (78 bytes on all four lanes).
[[goal]]
figure = "bench_short_mpdu_rate_pct"
min = 95
