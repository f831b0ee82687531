# Slice floorplan and scan check

source [file join [file dirname [info script]] .. flow common columns.tcl]

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc check {name body} {
  puts "check: $name"
  if {[catch {uplevel 1 $body} message]} {
    fail "$name could not run: $message"
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_of {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# Loads reached from a net through buffers alone
proc loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# Source port of a clock pin, back through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Read both databases
check "read" {
  read_db $::env(CHECK_DB)
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization
# The floorplan, scan flops included, is held to 53% within a point, and the
# placed design keeps room below 60% for the clock tree and hold buffers.
check "utilization" {
  set planned [area_of [[$floorplan_db getChip] getBlock]]
  set placed [area_of $block]
  puts "check: utilization [format %.1f $planned]% at the floorplan, [format %.1f $placed]% placed"
  if {abs($planned - 53.0) > 1.0} {
    fail "utilization at the floorplan is [format %.1f $planned]%, not 53%"
  }
  if {$placed > 60.0} {
    fail "placed utilization [format %.1f $placed]% leaves no room for the tree and hold buffers"
  }
  if {[$die dx] != [$die dy]} {
    fail "the outline is not square"
  }
}

# Bank orientation and pairs
# From west to east the banks must run R90, R270, R90, R270 against the north
# edge of the core, so that each pair faces its own channel, and each must lie
# under a pair of the slice's supply straps.
set banks {}
check "banks" {
  set named {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend named [list [[$inst getBBox] xMin] $inst]
    }
  }
  foreach entry [lsort -integer -index 0 $named] {
    lappend banks [lindex $entry 1]
  }
  if {[llength $banks] != 4} {
    fail "[llength $banks] banks, 4 expected"
  }
  foreach bank $banks orient {R90 R270 R90 R270} {
    if {[$bank getOrient] ne $orient} {
      fail "bank [$bank getName] is [$bank getOrient], $orient expected at its place"
    }
    if {[microns [expr {[$core yMax] - [[$bank getBBox] yMax]}]] > 3.78} {
      fail "bank [$bank getName] is not at the north edge of the core"
    }
    set straps 0
    set box [$bank getBBox]
    foreach column [list [dict get $columns::supply slice_vdd] [dict get $columns::supply slice_vss]] {
      for {set repeat 0} {$repeat < 8} {incr repeat} {
        set x [columns::x [expr {$repeat * $columns::repeat + $column}]]
        if {$x - 1.0 >= [microns [$box xMin]] && $x + 1.0 <= [microns [$box xMax]]} {
          incr straps
        }
      }
    }
    if {$straps < 2} {
      fail "bank [$bank getName] lies under $straps supply straps, 2 expected"
    }
  }
  foreach pair {0 1} {
    set west [lindex $banks [expr {2 * $pair}]]
    set east [lindex $banks [expr {2 * $pair + 1}]]
    set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    puts "check: channel $pair is [format %.2f $channel] um"
    if {$channel < 100.0} {
      fail "channel $pair between [$west getName] and [$east getName] is [format %.2f $channel] um"
    }
  }
}

# Keep-outs and halos
# Each bank needs a hard blockage at least a row's height wide around it,
# clipped to the core, and no cell may stand in it.
check "halos" {
  set halo [expr {round(3.78 * $dbu)}]
  foreach bank $banks {
    set box [$bank getBBox]
    set want [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    set found 0
    foreach blockage [$block getBlockages] {
      set edge [$blockage getBBox]
      lassign $want x0 y0 x1 y1
      if {![$blockage isSoft] && [$edge xMin] <= $x0 && [$edge yMin] <= $y0 && [$edge xMax] >= $x1 && [$edge yMax] >= $y1} {
        set found 1
      }
    }
    if {!$found} {
      fail "bank [$bank getName] has no one-row halo"
    }
    lassign $want x0 y0 x1 y1
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        fail "cell [$inst getName] stands in the halo of [$bank getName]"
      }
    }
  }
}

# Bank registers in their channel
check "channel registers" {
  foreach pair {0 1} {
    set x0 [[lindex $banks [expr {2 * $pair}]] getBBox]
    set x1 [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
    set inside 0
    set outside {}
    foreach inst [$block getInsts] {
      if {[$inst findITerm CLK] eq "NULL" || ![regexp {^g_bank\\?\[(\d)\\?\]\.u_bank/(port_|capture_word|buffer)} [$inst getName] -> index] || $index / 2 != $pair} {
        continue
      }
      set x [[$inst getBBox] xMin]
      if {$x >= [$x0 xMax] && $x < [$x1 xMin]} {
        incr inside
      } else {
        lappend outside [$inst getName]
      }
    }
    puts "check: channel $pair holds $inside bank registers, [llength $outside] outside"
    if {$inside == 0 || [llength $outside]} {
      fail "channel $pair: [llength $outside] bank registers outside, such as [lrange $outside 0 2]"
    }
  }
}

# Pin sides and columns
check "pins" {
  set pins 0
  set last_x -1
  set last_name ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set name [$bterm getName]
    if {[$box yMin] != [$die yMin]} {
      fail "pin $name is not on the south edge"
    }
    set layer [[$box getTechLayer] getName]
    if {$layer ne "Metal4"} {
      fail "pin $name is on $layer, not Metal4"
    }
    set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set column [expr {round(($centre - $columns::offset) / $columns::pitch)}]
    if {abs([columns::x $column] - $centre) > [microns [$box getDX]] / 2} {
      fail "pin $name misses the 3.28 um column grid"
    }
    if {[columns::is_reserved $column]} {
      fail "pin $name takes column $column, a supply column or its neighbour"
    }
    if {[$box xMax] > $last_x} {
      set last_x [$box xMax]
      set last_name $name
    }
  }
  if {$last_name ne "core_clk"} {
    fail "the east end of the south edge holds $last_name, not core_clk"
  }
  puts "check: $pins signal pins"
}

# Bus bits run west to east
check "pin order" {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      dict lappend bits $base [list $bit [$box xMin]]
    }
  }
  dict for {base entries} $bits {
    set previous -1
    foreach entry [lsort -integer -index 0 $entries] {
      if {[lindex $entry 1] <= $previous} {
        fail "bus $base does not run west to east at bit [lindex $entry 0]"
        break
      }
      set previous [lindex $entry 1]
    }
  }
}

# Scan chains
# Each chain runs from scan_in[i] to scan_out[i], through buffers only, on one
# clock, and never ends on a synchronizer's first stage.
check "scan chains" {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      dict set scan_flops $inst 0
    }
  }
  set chain_count 0
  set index 0
  while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set roots {}
    set previous ""
    while 1 {
      set loads {}
      foreach load [loads_through_buffers $net] {
        if {[string match *dbBTerm* $load] ? [string match scan_out* [$load getName]] : [[$load getMTerm] getName] eq "SCD"} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        set names {}
        foreach load $loads {
          lappend names [expr {[string match *dbBTerm* $load] ? [$load getName] : [[$load getInst] getName]}]
        }
        fail "chain $index forks or breaks after $length flops, at [$previous getName] to '$names'"
        break
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] ne "scan_out\[$index\]"} {
          fail "chain $index ends on [$load getName]"
        }
        if {[regexp {/stage1\$} [$previous getName]]} {
          fail "chain $index ends on synchronizer stage [$previous getName]"
        }
        break
      }
      set inst [$load getInst]
      if {[[$load getMTerm] getName] ne "SCD" || ![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
        fail "chain $index reaches [$inst getName]/[[$load getMTerm] getName]"
        break
      }
      dict set scan_flops $inst 1
      dict set roots [clock_root [$inst findITerm CLK]] 1
      incr length
      set previous $inst
      set net [[$inst findITerm Q] getNet]
    }
    puts "check: chain $index has $length flops on [dict keys $roots]"
    if {[dict size $roots] != 1 || [dict keys $roots] eq ""} {
      fail "chain $index is on clocks '[dict keys $roots]', one expected"
    }
    incr chain_count
    incr index
  }
  if {$chain_count != 4} {
    fail "$chain_count chains, 4 expected"
  }
  set missed [llength [lsearch -all [dict values $scan_flops] 0]]
  if {$missed} {
    fail "$missed scan flops are on no chain"
  }
}

# Routing layers
check "routing layers" {
  if {$::env(CHECK_MAX_LAYER) ne "Metal5"} {
    fail "the flow routes up to $::env(CHECK_MAX_LAYER), not Metal5"
  }
  if {$::env(CHECK_MIN_LAYER) ni {Metal1 Metal2}} {
    fail "the flow routes from $::env(CHECK_MIN_LAYER)"
  }
  set top [[[$block getTech] findLayer Metal5] getRoutingLevel]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
          continue
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $top} {
          fail "net [$net getName] is routed above Metal5"
          break
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} {
            fail "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
