set macros {fakeram_256x128}
set sdc constraints/ulrx_lane.func.sdc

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
set utilization 0.54
set area_allowance 1.10
set die_height 87.48               ;# the 88 um column, in whole row pairs
set core_margin 0.54
set macro_halo {2.0 2.0}
set bank_gap 4.32

# SCAN
set scan_chains 2
set scan_band 10.0

# PLACEMENT
set place_density 0.60

# CLOCK TREE
set repair_corners {SS FF}
set clock_insertion 310           ;# ps at SS, mean at the registers, common to both partitions
set clock_extraction_offset -16.7 ;# ps, extracted minus estimated insertion (run lane-route-3)
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 10                     ;# flat timing reads block hold a few ps worse
set hold_buffer_percent 40             ;# at 30 the hold repair stopped after 6,396 buffers

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustments {M2-M6 0.25}
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}

# FINISH
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# PDN
set strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288
