# UNLOADED BUFFERS
# The repairs after the tree and after global routing can leave buffers without load. They are
# removed here, after the last repair, and their wires leave the guides.
source [file dirname [info script]]/unloaded_buffers.tcl
set block [ord::get_db_block]
global_route -start_incremental
puts "unloaded buffers after global routing: [drop_unloaded_buffers $block] removed"
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
