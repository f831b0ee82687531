# Top clock sinks

source [file join [file dirname [info script]] trunk_cells.tcl]
source [file join [file dirname [info script]] shared.tcl]

# Move the top's own sinks from the port net to the tap
# The port net then drives the port buffer alone. The tree is built below the tap
# for the top's registers, clock gates and header SRAMs, and never on the
# trunk.
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
set top_net [$block findNet clock_top]
set port_buffer [$block findInst clock_port]
$port_net setDoNotTouch 0
set moved 0
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne $port_buffer} {
    $iterm disconnect
    $iterm connect $top_net
    incr moved
  }
}
$port_net setDoNotTouch 1
puts "clock sinks: $moved sinks moved from [$port_net getName] to [$top_net getName]"

# Put the ungated sinks behind buffers of their own
# The tree builder gives each listed net a tree of its own and balances none
# against another. With the ungated registers right on the tap's net, they
# ran 0.7 ns ahead of those behind a clock gate at the slow corner, and all
# of them behind one buffer ran 0.5 ns behind, under a deeper tree. So they
# go in groups of at most 128, about the size of a gated group, each group
# behind a buffer at its centre. The strip is wide and low, so groups are
# cut from the sinks in order of x.
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set plain_sinks {}
foreach iterm [$top_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && [[$inst getMaster] getName] ni $gate_masters} {
    lappend plain_sinks [list [lindex [$inst getLocation] 0] $iterm]
  }
}
set plain_sinks [lsort -integer -index 0 $plain_sinks]
set group_count [expr {([llength $plain_sinks] + 127) / 128}]
set group_size [expr {([llength $plain_sinks] + $group_count - 1) / $group_count}]
set plain_nets {}
for {set group 0} {$group < $group_count} {incr group} {
  set plain_net [odb::dbNet_create $block clock_plain_$group]
  $plain_net setSigType CLOCK
  set plain [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clock_plain_buffer_$group]
  set members [lrange $plain_sinks [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  shared::buffer_sinks $plain $plain_net $top_net [lmap entry $members {lindex $entry 1}]
  lappend plain_nets [$plain_net getName]
}
global_connect
puts "clock sinks: [llength $plain_sinks] ungated sinks behind $group_count buffers"

# Name the nets that get a tree
# The tree builder buffers only the nets it is given, and a net behind a
# clock gate gets a tree only if it is listed. The ring clock has no trunk,
# so its port net is listed as it is.
set tree_nets [list [$top_net getName] {*}$plain_nets [[[$block findBTerm ring_clk] getNet] getName]]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $gate_masters} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
      incr gates
    }
  }
}
# The tree builder splits the names at spaces itself, so they go as one
# plain string, with the escapes of the bus indices kept.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
puts "clock sinks: trees on [llength $tree_nets] nets, $gates of them behind clock gates"
