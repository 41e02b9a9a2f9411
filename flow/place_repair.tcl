source [file dirname [info script]]/dont_use.tcl

# HOLD WAITS FOR THE TREE
# With ideal clocks a hold check sees neither the skew nor the memories' own taps, so buffers put
# in here are mostly wrong once the tree exists. The repair before the tree fixes setup alone; the
# false path lives in this session only and never reaches a written constraint file.
set_false_path -hold -from [all_clocks] -to [all_clocks]
