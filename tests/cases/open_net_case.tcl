# Bad case of the open-net step of the top's routing (flow/common/open_nets.tcl)
# tests/cases/open_net.spef holds a net whose driver joins none of its loads,
# as extraction left a spare tie net of the top (run slice_clock_buffers), a
# joined net and a net of one pin. Exactly the first must be found open.
source [file join [file dirname [info script]] .. .. flow common open_nets.tcl]
set found [open_nets::in_spef [file join [file dirname [info script]] open_net.spef]]
if {$found ne [list {cut\[0\]}]} {
  puts "test-open-nets-fails: FAIL, found open: '$found', and only cut\\\[0\\\] is"
  exit 1
}
puts "test-open-nets-fails: PASS, the cut net was found open: $found"
