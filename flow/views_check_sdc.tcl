source [file dirname [info script]]/views_corner.tcl
read_verilog $::env(RIM_NETLIST)
link_design rim
read_spef $::env(RIM_SPEF)
read_sdc $::env(RIM_SDC)

# CHECKS
# The timer's own switches that sign-off turns on; they are no part of an SDC.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# RESULT
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -digits 4 -format full_clock_expanded > $::env(RIM_OUT).setup.rpt
report_checks -path_delay min -digits 4 -format full_clock_expanded > $::env(RIM_OUT).hold.rpt

set file [open $::env(RIM_OUT) w]
puts $file [format "setup_ps\t%.4f\nhold_ps\t%.4f" $setup $hold]
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    puts $file "check_setup\t[string trim $line]"
  }
}
close $file
puts "sdc check: $corner, setup [format %.4f $setup] ps, hold [format %.4f $hold] ps"
