set stages_dir $::env(RIM_STAGES)
file mkdir $stages_dir

# The flow's own synthesis script runs unchanged; only its synthesize call keeps the stages, which
# the equivalence check takes as hints.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::stages_dir
}

source tools/synth.tcl
