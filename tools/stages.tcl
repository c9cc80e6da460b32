# Runs synth.tcl unchanged, with the inner stages written to STAGES_DIR as hints
# for the equivalence checker. The stages leave the netlist as it is.
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist -stages $::env(STAGES_DIR) {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
