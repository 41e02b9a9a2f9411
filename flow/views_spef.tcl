# ASAP7 has one set of extraction rules, so every corner gets the same wires. Each corner is still
# extracted in its own session, so that a kit with rules by corner needs only the rules file.
foreach lef $::env(RIM_LEFS) {
  read_lef $lef
}
read_def $::env(RIM_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. The platform's RC script has them in kohm for
# the timer, and the extraction reads ohms from the database.
set file [open $::env(RIM_RC)]
set cuts 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    [[ord::get_db_tech] findLayer $name] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $file
if {!$cuts} {
  error "spef: no via resistance in $::env(RIM_RC)"
}

# EXTRACTION
# OpenROAD's extraction from the final DEF is the one that sign-off times. The layout tool's own
# extraction gives about 11% more wire capacitance, so it is not used for the hand-off.
extract_parasitics -ext_model_file $::env(RIM_RULES)
write_spef $::env(RIM_OUT)
puts "spef: $cuts cut layers with resistance, [llength [[ord::get_db_block] getNets]] nets"
