# Placed database checks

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

# Read the libraries and the placed database
check "read design" {
  define_corners slow fast
  foreach lib $::env(CHECK_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(CHECK_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record every object query of the SDC that finds nothing
# Each pattern is looked up alone, so one dead name in a list is caught too.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::original_$command
  proc $command {args} [string map [list COMMAND $command] {
    if {![string match -* [lindex $args 0]] && [llength $args] == 1} {
      foreach pattern [lindex $args 0] {
        if {[llength [::original_COMMAND -quiet $pattern]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [uplevel 1 [list ::original_COMMAND {*}$args]]
  }]
}
check "read constraints" {
  read_sdc $::env(CHECK_SDC)
}
foreach entry $unmatched {
  fail "constraint matches nothing: $entry"
}

# Look for endpoints without a constraint
check "constrained endpoints" {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    fail "check_setup found unconstrained endpoints, unclocked registers or loops"
  }
}

# Hold every macro to a legal place
check "macros" {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    fail "no macro found"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % 5 || $y % 5} {
      fail "macro $name is off the 5 nm manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set one [[lindex $macros $i] getBBox]
      set two [[lindex $macros $j] getBBox]
      if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
        fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "check: [llength $macros] macros"
}

# Check cell legality against the macros and rows
check "placement" {
  check_placement -verbose
}

# Every supply pin must sit on a supply net that reaches the grid
check "supplies" {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        if {$open < 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

if {$failures} {
  puts "check_placement: $failures failures"
  exit 1
}
puts "check_placement: all checks passed"
