set words_file [lindex $argv 0]
set argv [lrange $argv 1 end]

# synth.tcl calls synthesize once, and this adds the word-level reference to that call
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist {*}$args -words $::words_file
}

source [file join [file dirname [info script]] synth.tcl]
