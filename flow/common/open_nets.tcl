# Nets that extraction leaves open

# Extraction builds each net's resistor network from its routed wire. On one
# routed top (run slice_clock_buffers) it left a spare cluster's tie net
# with its driver joined to none of its loads, although the wire was whole
# (LVS clean, and the DEF's route joins every pin): the resistor of one Metal2
# segment was missing in the flow's SPEF and in sign-off's, which then fails
# its parasitics check on that net. Routing it again gave the same wire and
# the same open network three times. Extraction follows the order in which
# the database stores the wire's paths, so such a net is stored again in
# another order, shapes unchanged.
namespace eval open_nets {
  # Extract a database in a session of its own, so that the routed database
  # carries no parasitics, and write its SPEF
  proc extract {odb spef rules} {
    set script [file rootname $spef].tcl
    set channel [open $script w]
    puts $channel "read_db {$odb}"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file {$rules}"
    puts $channel "write_spef {$spef}"
    close $channel
    set log [file rootname $spef].log
    if {[catch {exec openroad -no_init -exit -threads $::env(NUM_CORES) $script > $log 2>@1} message]} {
      error "open nets: extraction failed ($message), log $log"
    }
    if {![file exists $spef]} {
      error "open nets: extraction wrote no $spef, log $log"
    }
  }

  # The nets of a SPEF whose pins its resistors do not join into one network
  # A net with one pin, or with no resistor and all pins at one node, is
  # joined. Returns the nets' names.
  proc in_spef {spef} {
    set channel [open $spef]
    set names [dict create]
    set open {}
    set section ""
    set nets 0
    while {[gets $channel line] >= 0} {
      # Words are split on white space, not read as Tcl lists, since names
      # carry backslashes
      set words [regexp -all -inline {\S+} $line]
      if {$words eq {}} {
        continue
      }
      set first [lindex $words 0]
      switch -- $first {
        *NAME_MAP { set section map; continue }
        *D_NET {
          set net [lindex $words 1]
          set pins {}
          array unset parent
          set section net
          incr nets
          continue
        }
        *CONN { set section conn; continue }
        *CAP { set section cap; continue }
        *RES { set section res; continue }
        *END {
          if {$section in {conn cap res} && [llength $pins] > 1} {
            set roots {}
            foreach pin $pins {
              lappend roots [find parent $pin]
            }
            if {[llength [lsort -unique $roots]] > 1} {
              lappend open $net
            }
          }
          set section ""
          continue
        }
      }
      switch -- $section {
        map {
          if {[string index $first 0] eq "*" && [llength $words] == 2} {
            dict set names $first [lindex $words 1]
          } else {
            set section ""
          }
        }
        conn {
          if {$first in {*I *P}} {
            lappend pins [lindex $words 1]
          }
        }
        res {
          if {[llength $words] < 4} {
            close $channel
            error "open nets: unreadable resistor in $spef: $line"
          }
          join_nodes parent [lindex $words 1] [lindex $words 2]
        }
      }
    }
    close $channel
    if {$nets == 0} {
      error "open nets: $spef holds no net"
    }
    set found {}
    foreach net $open {
      set name [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
      lappend found $name
    }
    return $found
  }

  proc find {array_name node} {
    upvar 1 $array_name parent
    while {[info exists parent($node)] && $parent($node) ne $node} {
      set node $parent($node)
    }
    return $node
  }

  proc join_nodes {array_name one two} {
    upvar 1 $array_name parent
    set one [find parent $one]
    set two [find parent $two]
    if {$one ne $two} {
      set parent($one) $two
    }
  }

  # Store a net's wire with its first path moved to the end
  # The shapes stay exactly as they are; only the order of the paths in the
  # database changes. The router writes each segment and via as a path of its
  # own, so only paths, points and vias are expected.
  proc rotate_paths {net} {
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      } elseif {$op == $::odb::dbWireDecoder_PATH} {
        lappend paths [list [$decoder getLayer] [$decoder getWireType] {}]
      } elseif {$op == $::odb::dbWireDecoder_POINT} {
        set path [lindex $paths end]
        lset paths end 2 [concat [lindex $path 2] [list [list point {*}[$decoder getPoint]]]]
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
        set path [lindex $paths end]
        lset paths end 2 [concat [lindex $path 2] [list [list via [$decoder getTechVia]]]]
      } else {
        error "open nets: [$net getName] has a wire element (opcode $op) that is not re-encoded"
      }
    }
    if {[llength $paths] < 2} {
      error "open nets: [$net getName] has [llength $paths] paths, too few to reorder"
    }
    set paths [concat [lrange $paths 1 end] [lrange $paths 0 0]]
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
      lassign $path layer type items
      $encoder newPath $layer $type
      foreach item $items {
        if {[lindex $item 0] eq "point"} {
          $encoder addPoint [lindex $item 1] [lindex $item 2]
        } else {
          $encoder addTechVia [lindex $item 1]
        }
      }
    }
    $encoder end
    return [llength $paths]
  }

  # Reorder every net that extraction leaves open, until none is
  # On that top the wire's first path ran from a point where four segments
  # and a via meet to the via onto the driver's pin, and extraction joined
  # that path to nothing. The same shapes with that path stored last were
  # extracted whole, in a session that held only that net's wire. Each round
  # moves the first path of every open net to the end and extracts again.
  proc repair {work rules {rounds 3}} {
    set block [ord::get_db_block]
    file mkdir $work
    for {set round 0} {1} {incr round} {
      set odb [file join $work open_nets_$round.odb]
      set spef [file join $work open_nets_$round.spef]
      write_db $odb
      extract $odb $spef $rules
      set nets [in_spef $spef]
      file delete $odb $spef
      puts "open nets: round $round, [llength $nets] nets open after extraction: $nets"
      if {$nets eq {}} {
        return $round
      }
      if {$round == $rounds} {
        error "open nets: [llength $nets] nets still open after $rounds rounds: $nets"
      }
      foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
          error "open nets: $name of the SPEF is no routed net of the database"
        }
        set count [rotate_paths $net]
        puts "open nets: $name stored again with its first of $count paths last"
      }
    }
  }
}
