clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# The context-hot registers of lanes 0 and 2 stand apart from the band that
# holds the rest of their gate's registers, and the tree left their leaf
# buffers beside the band, 33 to 70 um away (171.9 ps of clock slew at TT
# against 60 ps, run merge-signoff-4).
source flow/clock_leaves.tcl
puts "clock leaf buffers added: [split_clock_leaves $clock_leaf_reach $clock_leaf_buffer]"
