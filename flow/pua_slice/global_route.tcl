# Slice global routing set-up

source [file join [file dirname [info script]] .. common incremental_route.tcl]
