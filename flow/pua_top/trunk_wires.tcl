# Clock trunk wires

# Draw, hold and release the trunk
# The trunk runs from the clock port to the root buffer, from the root up
# the vertical channel to a buffer beside each slice clock port, and from
# each of those buffers to its slice pin. It is drawn on Metal4 and Metal5
# at 0.4 um, twice the minimum width, with a via stack onto every buffer
# pin. The global router takes a net that reaches a slice clock pin as a
# leaf and routes it on the signal layers, and both routers move routed
# wires, so the trunk is held as special nets while the rest of the top
# routes. After detailed routing it is released as ordinary nets, since
# extraction skips special nets, and its wide segments then take their width
# from the clock_trunk rule.
source [file join [file dirname [info script]] trunks.tcl]
source [file join [file dirname [info script]] shared.tcl]

namespace eval trunk_wires {
  variable width 400
  variable spacing 420

  # Widen the held wires on Metal4 and Metal5 by this much on each side
  # The routers keep only the layer's own spacing, 0.21 to 0.24 um, from a
  # special wire, and the stubs lie half a track off the grid. Held this
  # much wider, every routed wire stays more than 0.42 um from the trunk as
  # released.
  variable guard 220

  # Double-width rule of the trunk layers
  proc rule {block} {
    variable width
    variable spacing
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule ne "NULL"} {
      return $rule
    }
    set tech [[$block getDataBase] getTech]
    set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
    foreach name {Metal4 Metal5} {
      set layer_rule [odb::dbTechLayerRule_create $rule [$tech findLayer $name]]
      $layer_rule setWidth $width
      $layer_rule setSpacing $spacing
    }
    return $rule
  }

  # Via point stored on a trunk cell's pin
  proc point {iterm} {
    return [list [[odb::dbIntProperty_find $iterm trunk_x] getValue] [[odb::dbIntProperty_find $iterm trunk_y] getValue]]
  }

  proc block_value {block name} {
    return [[odb::dbIntProperty_find $block $name] getValue]
  }

  # Pin of a net on a cell, by the cell's name
  proc pin_of {net inst_name pin} {
    return [[[$net getBlock] findInst $inst_name] findITerm $pin]
  }

  # Build the wire plan of one trunk net
  # A plan is a list of runs. A run starts at a cell pin on Metal1 (pin), at
  # a block pin on Metal4 (begin) or at a point marked earlier (from), and
  # goes on by via stacks (up, down), Metal4-Metal5 vias (via4) and straight
  # wide segments (point).
  proc plan {net} {
    set block [$net getBlock]
    set role [[odb::dbStringProperty_find $net trunk_role] getValue]
    switch -glob $role {
      port {
        set bterm [lindex [$net getBTerms] 0]
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [point [pin_of $net clock_port A]] input_x input_y
        return [list [list [list begin Metal4 $x $y] [list point $input_x $input_y] {down}]]
      }
      feed {
        lassign [point [pin_of $net clock_port X]] output_x output_y
        lassign [point [pin_of $net clock_root A]] input_x input_y
        set feed_y [block_value $block trunk_feed_y]
        return [list [list [list pin $output_x $output_y] {up} [list point $output_x $feed_y] {via4} \
          [list point $input_x $feed_y] {via4} [list point $input_x $input_y] {down}]]
      }
      trunk {
        # Foot bar on Metal5 through the foot buffers' inputs
        lassign [point [pin_of $net clock_root X]] trunk_x foot_y
        set branch_y [block_value $block trunk_branch_y]
        set runs [list [list [list pin $trunk_x $foot_y] {up} {mark root} {via4} {mark foot}]]
        foreach side {west east} {
          set xs {}
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              lassign [point $iterm] x y
              if {$y == $foot_y && ($side eq "west" ? $x < $trunk_x : $x > $trunk_x)} {
                lappend xs $x
              }
            }
          }
          if {![llength $xs]} {
            continue
          }

          # Run outward from the trunk, then drop a stack at each input
          set run [list {from foot}]
          foreach x [lsort -integer [expr {$side eq "west" ? "-decreasing" : "-increasing"}] $xs] {
            lappend run [list point $x $foot_y] [list mark "$side $x"]
          }
          lappend runs $run
          foreach x $xs {
            lappend runs [list [list from "$side $x"] {via4} {down}]
          }
        }

        # Trunk up the channel and the branch bar to the north buffers
        lappend runs [list {from root} [list point $trunk_x $branch_y] {via4} {mark branch}]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lassign [point $iterm] x y
            if {$y == $branch_y} {
              lappend runs [list {from branch} [list point $x $branch_y] {via4} {down}]
            }
          }
        }
        return $runs
      }
      stub* {
        set slice_pin ""
        set buffer_pin ""
        foreach iterm [$net getITerms] {
          if {[[[$iterm getInst] getMaster] isBlock]} {
            set slice_pin $iterm
          } else {
            set buffer_pin $iterm
          }
        }
        lassign [point $buffer_pin] x y
        set box [$slice_pin getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        return [list [list [list pin $x $y] {up} [list point $x $pin_y]]]
      }
    }
    error "trunk wires: net [$net getName] has no trunk role"
  }

  # Walk a plan and call a command for each via and shape
  # The command gets {via NAME x y} or {box LAYER x1 y1 x2 y2 kind}, where
  # kind is patch or segment. Segments on Metal4 and Metal5 are wide.
  proc walk {tech plan command} {
    variable width
    set half [expr {$width / 2}]
    set patch {Metal2 {-105 -400 105 400} Metal3 {-400 -105 400 105} Metal4 {-200 -400 200 400}}
    set marks [dict create]
    foreach run $plan {
      foreach step $run {
        switch [lindex $step 0] {
          pin {
            lassign $step - x y
            set layer Metal1
          }
          begin {
            lassign $step - layer x y
          }
          from {
            lassign [dict get $marks [lindex $step 1]] layer x y
          }
          mark {
            dict set marks [lindex $step 1] [list $layer $x $y]
          }
          up {
            foreach {via next} {Via1_YY Metal2 Via2_YX Metal3 Via3_XY Metal4} {
              {*}$command [list via $via $x $y]
              set layer $next
              lassign [dict get $patch $layer] x1 y1 x2 y2
              {*}$command [list box $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] patch]
            }
          }
          down {
            foreach {via next} {Via3_XY Metal3 Via2_YX Metal2 Via1_YY Metal1} {
              if {$layer eq "Metal4"} {
                lassign [dict get $patch Metal4] x1 y1 x2 y2
                {*}$command [list box Metal4 [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] patch]
              }
              {*}$command [list via $via $x $y]
              set layer $next
              if {$layer ne "Metal1"} {
                lassign [dict get $patch $layer] x1 y1 x2 y2
                {*}$command [list box $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] patch]
              }
            }
          }
          via4 {
            {*}$command [list via Via4_YX $x $y]
            set layer [expr {$layer eq "Metal4" ? "Metal5" : "Metal4"}]
          }
          point {
            lassign $step - next_x next_y
            {*}$command [list box $layer [expr {min($x, $next_x) - $half}] [expr {min($y, $next_y) - $half}] \
              [expr {max($x, $next_x) + $half}] [expr {max($y, $next_y) + $half}] segment]
            set x $next_x
            set y $next_y
          }
        }
      }
    }
  }

  # Metal of a plan as {layer x1 y1 x2 y2}, via pads included
  proc metal {tech plan} {
    set ::trunk_wires::collected {}
    walk $tech $plan ::trunk_wires::collect
    return $::trunk_wires::collected
  }

  proc collect {item} {
    if {[lindex $item 0] eq "box"} {
      lappend ::trunk_wires::collected [lrange $item 1 5]
      return
    }
    lassign $item - name x y
    set via [[ord::get_db_tech] findVia $name]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend ::trunk_wires::collected [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }

  # Lay a plan down as special wires, the pin ends or the rest
  # As for the lanes, the Via1, the Metal2 patch and the Via2 at each cell
  # pin are held only for detailed routing (DPL-0010).
  proc draw_special {net plan part} {
    set ::trunk_wires::swire [odb::dbSWire_create $net ROUTED]
    set ::trunk_wires::part $part
    walk [[$net getBlock] getTech] $plan ::trunk_wires::add_sbox
  }

  proc add_sbox {item} {
    variable guard
    variable part
    set tech [ord::get_db_tech]
    if {[lindex $item 0] eq "via"} {
      lassign $item - name x y
      if {($name in {Via1_YY Via2_YX}) == ($part eq "pin_ends")} {
        odb::dbSBox_create $::trunk_wires::swire [$tech findVia $name] $x $y NONE
      }
    } else {
      lassign $item - layer x1 y1 x2 y2
      if {($layer eq "Metal2") != ($part eq "pin_ends")} {
        return
      }
      if {$layer in {Metal4 Metal5}} {
        lassign [list [expr {$x1 - $guard}] [expr {$y1 - $guard}] [expr {$x2 + $guard}] [expr {$y2 + $guard}]] x1 y1 x2 y2
      }
      odb::dbSBox_create $::trunk_wires::swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }

  # Encode a plan as an ordinary routed wire
  # Wide runs carry the clock_trunk rule, and each via stack below Metal4
  # branches off as a run without it, from the junction where it starts.
  proc draw_ordinary {net plan} {
    set block [$net getBlock]
    set tech [$block getTech]
    set rule [rule $block]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set marks [dict create]
    foreach run $plan {
      set ruled 0
      foreach step $run {
        switch [lindex $step 0] {
          pin {
            lassign $step - x y
            set layer Metal1
            $encoder newPath [$tech findLayer Metal1] ROUTED
            set junction [$encoder addPoint $x $y]
          }
          begin {
            lassign $step - layer x y
            $encoder newPath [$tech findLayer $layer] ROUTED [$rule getLayerRule [$tech findLayer $layer]]
            set junction [$encoder addPoint $x $y]
            set ruled 1
          }
          from {
            lassign [dict get $marks [lindex $step 1]] layer x y junction
            $encoder newPath $junction ROUTED [$rule getLayerRule [$tech findLayer $layer]]
            set ruled 1
          }
          mark {
            dict set marks [lindex $step 1] [list $layer $x $y $junction]
          }
          up {
            $encoder addTechVia [$tech findVia Via1_YY]
            $encoder addRect -105 -400 105 400
            $encoder addTechVia [$tech findVia Via2_YX]
            $encoder addRect -400 -105 400 105
            set junction [$encoder addTechVia [$tech findVia Via3_XY]]
            $encoder addRect -200 -400 200 400
            set layer Metal4
          }
          down {
            if {$ruled} {
              $encoder newPath $junction ROUTED
              set ruled 0
            }
            $encoder addRect -200 -400 200 400
            $encoder addTechVia [$tech findVia Via3_XY]
            $encoder addRect -400 -105 400 105
            $encoder addTechVia [$tech findVia Via2_YX]
            $encoder addRect -105 -400 105 400
            set junction [$encoder addTechVia [$tech findVia Via1_YY]]
            set layer Metal1
          }
          via4 {
            set junction [$encoder addTechVia [$tech findVia Via4_YX]]
            set layer [expr {$layer eq "Metal4" ? "Metal5" : "Metal4"}]
          }
          point {
            if {!$ruled} {
              $encoder newPath $junction ROUTED [$rule getLayerRule [$tech findLayer $layer]]
              set ruled 1
            }
            lassign $step - x y
            set junction [$encoder addPoint $x $y]
          }
        }
      }
    }
    $encoder end
  }

  # Hold every trunk net as a special net
  proc hold {block} {
    set count [::shared::hold_wires [trunk_nets] ::trunk_wires::plan ::trunk_wires::draw_special rest]
    puts "trunk wires: $count trunk nets held as special nets"
    return $count
  }

  # Hold the pin ends of the held trunk too, for detailed routing
  proc hold_pin_ends {block} {
    set count [::shared::hold_wires [trunk_nets] ::trunk_wires::plan ::trunk_wires::draw_special pin_ends]
    puts "trunk wires: pin ends of $count trunk nets held"
    return $count
  }

  # Release every trunk net as an ordinary net with an ordinary wire
  proc release {block} {
    set rule [rule $block]
    set count 0
    foreach net [trunk_nets] {
      $net destroySWires
      $net clearSpecial
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      $net setNonDefaultRule $rule
      draw_ordinary $net [plan $net]
      incr count
    }
    puts "trunk wires: $count trunk nets released as ordinary nets"
    return $count
  }
}
