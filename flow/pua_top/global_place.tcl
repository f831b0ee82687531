# Top global placement follow-up

source [file join [file dirname [info script]] stitch.tcl]
