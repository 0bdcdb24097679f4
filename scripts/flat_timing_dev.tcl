source flow/platform.tcl
set level $::env(LEVEL)
set out build/flat_timing/dev
file mkdir $out
set_thread_count 1
source $platform_dir/liberty_suppressions.tcl

# LIBRARIES
set macros {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_files $macros lef]] {
  read_lef $lef
}
foreach lib [concat [cell_libs SS {L SL}] [macro_files $macros lib]] {
  read_liberty $lib
}
read_db build/$level/3_place.odb

# NETLIST AND PARASITICS
# Development inputs for scripts/flat_timing.tcl only, from placement
# estimates. No clock tree is built at this stage, so their slacks mean little.
write_verilog $out/$level.v
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $out/$level.spef
