# Top global placement follow-up

source [file join [file dirname [info script]] stitch.tcl]

# Add the spare cells after the chains, so that no chain takes their flops
source [file join [file dirname [info script]] spares.tcl]
