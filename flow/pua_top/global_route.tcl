# Top global routing set-up

# Route the trunks globally without their rule
# Global routing that cannot clear its overflow drops a net's non-default
# rule and starts all its congestion iterations again, once for each such
# net. The trunks get their rule back before detailed routing
# (detail_route.tcl).
source [file join [file dirname [info script]] trunks.tcl]
foreach net [trunk_nets] {
  $net setNonDefaultRule NULL
}

source [file join [file dirname [info script]] .. common incremental_route.tcl]
