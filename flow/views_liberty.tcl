source [file dirname [info script]]/views_corner.tcl
read_db $::env(RIM_ODB)

# CONSTRAINTS AND WIRES
# The hand-off's functional constraints without their driving cell, which the model would add to
# every arc, and with scan_en free.
read_sdc $::env(RIM_SDC)
read_spef $::env(RIM_SPEF)
report_parasitic_annotation

# MODEL
puts "timing model: $corner, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
write_timing_model -library_name rim_$corner -cell_name rim $::env(RIM_OUT)
