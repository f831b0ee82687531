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
# The spare flops of the channel clusters stand between the slice rows, far
# above the strip, and are left to the channel's feed below.
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set dbu [$block getDbUnitsPerMicron]
set south_west [[$block findInst u_slice0] getBBox]
set strip_top [$south_west yMin]
set plain_sinks {}
set channel_sinks {}
foreach iterm [$top_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && [[$inst getMaster] getName] ni $gate_masters} {
    lassign [$inst getLocation] x y
    if {$y > $strip_top} {
      lappend channel_sinks $iterm
    } else {
      lappend plain_sinks [list $x $iterm]
    }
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

# Feed the channel's spare flops through a chain of buffers of their own
# With the channel flops among the strip's groups, the tree builder hung
# them on leaf nets shared with strip registers, which stretched those nets
# over a south slice into the channel: 490.8 ps of clock slew against 150 ps
# on 22 clock pins (run top_views). No cell can stand on a slice, so the
# chain climbs the west side margin from the strip to the channel between
# the slice rows, then runs along that channel to the flops' centre, with a
# buffer every 250 um at most. There its last buffer drives the net on which
# the tree builder builds the channel's own tree. The flops' D and reset
# are tied and their Q is open, so their latency times no path.
if {[llength $channel_sinks]} {
  set feed_x [expr {[$south_west xMin] - 40 * $dbu}]
  set channel_y [expr {[$south_west yMax] + round($::env(TOP_CHANNEL) * $dbu / 2)}]
  set sum_x 0
  foreach iterm $channel_sinks {
    set sum_x [expr {$sum_x + [lindex [[$iterm getInst] getLocation] 0]}]
  }
  set centre_x [expr {$sum_x / [llength $channel_sinks]}]
  set corners [list [list $feed_x [expr {$strip_top - 20 * $dbu}]] [list $feed_x $channel_y] [list $centre_x $channel_y]]
  set length 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set hops [expr {int(ceil(double($length) / (250 * $dbu)))}]
  set source $top_net
  for {set hop 0} {$hop <= $hops} {incr hop} {
    # The point a fraction hop/hops along the polyline
    set along [expr {$length * $hop / $hops}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$along <= $leg} {
        set fraction [expr {$leg > 0 ? double($along) / $leg : 0.0}]
        set x [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
        set y [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
        break
      }
      set along [expr {$along - $leg}]
    }
    set name [expr {$hop < $hops ? "clock_feed_$hop" : "clock_channel"}]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_buffer]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $net
  }
  foreach iterm $channel_sinks {
    $iterm disconnect
    $iterm connect $source
  }
  lappend plain_nets [$source getName]
  puts [format "clock sinks: %d channel sinks fed through %d buffers over %.0f um" [llength $channel_sinks] \
    [expr {$hops + 1}] [expr {double($length) / $dbu}]]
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
