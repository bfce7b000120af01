# Synthesis script run again with its inner stages kept, as hints for eqcheck
# The stages do not change the netlist, so this run gives the flow's netlist byte for byte.

rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::env(SYNTH_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
