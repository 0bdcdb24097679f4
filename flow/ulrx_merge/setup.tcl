set macros {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}
set sdc constraints/ulrx_merge.func.sdc

# SYNTHESIS
set synth_corner SS
set synth_flavours {L}
set clock_period 1000
set abc_driver BUFx4_ASAP7_75t_L
set abc_load 5

# TIMING
set corner SS
set flavours {L}

# FLOORPLAN
set utilization 0.52
# The cells grow by a fifth from the scan netlist to the routed block (3,350
# and 460 um2 to 4,574 um2 in run merge-route-9), twice the lane's growth,
# because the lane buses' and the macros' hold buffers come at the tree stage.
set area_allowance 1.20
set die_height 187.92              ;# the 188 um column, in whole row pairs
set core_margin 0.54
set macro_halo {2.0 2.0}
set bank_gap 4.32
set queue_channel 18.36            ;# rows of 14 um inside the halos

# PDN
set strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288
set dense_macros {fakeram7_64x28}  ;# BSR table, 2.8 mW through eight M4 pins a net
set dense_strap_pitch 1.8

# SCAN
set scan_chains 2
set scan_band 10.0

# PLACEMENT
set place_density 0.45                ;# standard cells fill about 40% of the area beside the macros
set max_wire_length 100               ;# um, see flow/timing.tcl

# CLOCK TREE
set repair_corners {SS FF}
# The tree over the merge's 192 clock gates reaches 309 ps at SS unbuffered,
# the slowest of the partitions, and sets the common value.
set clock_insertion 310           ;# ps at SS, mean at the registers, common to both partitions
set clock_extraction_offset 1.6   ;# ps, extracted minus estimated insertion (run merge-route-4)
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_gate_link 20.0               ;# um between registers of one group under a gate
set clock_gate_split 80.0              ;# um from a gate's largest group to a group that gets a copy
set clock_gate_port_enables {buf_wr_ready desc_ready}   ;# inputs whose gates are copied by count
set clock_gate_port_registers 24       ;# registers under each copy of such a gate
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 10                     ;# flat timing reads block hold a few ps worse
set clock_leaf_reach 40.0              ;# um from a leaf buffer to its furthest register
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set hold_buffer_percent 40             ;# at 30 the hold repair stopped after 6,739 buffers

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
# M3 carried 52% of its capacity and M6 9% with 0.25 on every layer, and
# detailed route then took 40 to 60 minutes a pass. Global route is steered
# up the stack instead.
set layer_adjustments {M2 0.50 M3 0.45 M4 0.20 M5 0.15 M6 0.10}
# Global routes read the long clock branches far slower than placement or
# extraction does. One split leaf buffer of lane 0's landing clock read 224 ps
# at SS there against 43 ps placed, and 799 endpoints then failed hold, so
# hold is repaired at the tree stage and again on extracted wires only.
set grt_hold_repair 0
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}

# FINISH
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
