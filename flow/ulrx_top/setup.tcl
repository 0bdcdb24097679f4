set macros {}
set partitions {ulrx_lane ulrx_merge}

# The partitions' views come from their routed databases, one Liberty file a
# corner (flow/views.tcl). Placement and routing may run on the early views
# from global route instead (PARTITION_VIEWS=views_early), whose pins and
# obstructions are the same.
proc partition_view {partition kind} {
  set folder [file dirname $::build]/$partition/[expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "views"}]
  if {$kind eq "lef"} {
    return $folder/$partition.lef
  }
  return $folder/${partition}_[string tolower $kind].lib
}
set sdc constraints/ulrx_top.func.sdc

# SYNTHESIS
set synth_corner SS
set synth_flavours {L}
set clock_period 1000
set abc_driver BUFx4_ASAP7_75t_L
set abc_load 5
# The two reset synchronizers need the kit's only flop with an asynchronous
# reset. They stay out of the scan chains, so the flop needs no scan twin.
set dont_use [lsearch -all -inline -not -exact $dont_use DFFASRHQN*]

# TIMING
set corner SS
set flavours {L SL}
# SLVT cells are kept for the ECO, which swaps them in on the last failing
# paths and on held wires that it cannot buffer. The LVT-only repair after
# routing stopped at -4.6 ps inside the dispatch path (run top-route-20).
if {![info exists eco_stage]} {
  lappend dont_use *_ASAP7_75t_SL
}

# FLOORPLAN
set strip 7.02                     ;# north, south and east strips, 26 rows
set core_margin 0.54
set channel 12.0                   ;# between the columns and before the merge
set west_minimum 24.0
set west_utilization 0.55
set area_allowance 1.10
set partition_halo 1.08
set txrd_west 30.0                 ;# bit 0 of txrd_in and txrd_out
set txrd_tracks 3                  ;# M7 tracks a bit
set txrd_strap_bits 2              ;# a VDD and a VSS M7 strap beside every second bit

# PDN
set strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set mesh_strap_width 1.6           ;# M8 and M9
set mesh_pitch 21.6
set m8_pair_spacing 2.5            ;# VSS and VDD M8 straps 4.1 um apart
set m8_offset 1.76                 ;# pairs from 1.5 um and 195.9 um, in both strips

# PLACEMENT
set place_density 0.60

# SCAN
# Chains 0 to 9 are the partitions' own, each ending on one top flop beside
# its port. The top's other flops make chains 10 and 11 on clk and chain 12 on
# ring_clk.
set partition_chains {0 1 2 3 4 5 6 7 8 9}
set scan_chains {10 clk 11 clk 12 ring_clk}
set scan_band 10.0

# CLOCK TREE
set repair_corners {SS FF}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_leaf_reach 40.0           ;# um from a leaf buffer to its furthest register
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set trunk_step 50.0                ;# um between trunk and feed buffers
set leaf_size 20                   ;# station flops a leaf buffer
set station_segments 4
set station_segment_buffer BUFx8_ASAP7_75t_L
set station_leaf_buffer BUFx4_ASAP7_75t_L
# The stations keep their place against the port reference. The other groups
# now meet the partitions at the middle of their pins' arrivals, 15 ps earlier
# at SS than the late arrival that 140 and 65 ps were set against, and with the
# old skews hold repair put 874 buffers on txrd_out (top-route-7).
set station_skew {north 125 south 50} ;# ps at SS ahead of the other groups
# The top's own groups are balanced this much after the partitions' registers
# at SS. In flat timing of top-route-19 the top's registers came 16.9 ps
# earlier than the tree stage had them and the partitions' 16.1 ps later, so
# the two stood 33 ps further apart than balanced (run flat-timing-9).
set partition_clock_allowance 33.0 ;# ps at SS
set hold_margin 10                 ;# ps, as in the partitions
source flow/ulrx_top/port_reference.tcl

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2-M7 0.20}  ;# 0.25 left the mid channel's east end overflowing
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}

# The ECO also repairs hold at TT, where sign-off read -1.8 ps from
# txrd_middle[481] to txrd_out[481] with both stations clocked early by design
# and the tree's corners passing (top-signoff-9).
set eco_corners {SS TT FF}

# FINISH
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
# FILL AFTER THE ECO
# The ECO's SLVT cells need fillers of their own implant beside them
# (DPL-0050 in run top-route-21). Only the finishing stage adds them, so the
# earlier stages read this section without effect.
if {[info exists finish_stage]} {
  lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
