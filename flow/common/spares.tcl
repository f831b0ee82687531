# Spare cell clusters
#
# A cluster holds two inverters, two NAND2, two NOR2, one AOI21, one OAI21,
# one XOR2, one MUX2, one buffer of drive 4, one flop with asynchronous reset,
# two antenna diodes and the three tie cells that hold its 24 inputs low (the
# kit's fanout limit of 8 binds a tie cell too). Every instance and net is
# named spare_<cluster>_<part>. Outputs and diode pins stay open.
#
# The gates, tie cells and diodes are dont_touch, so that repair and the
# ECOs leave them. The flop is not: the tree builder stops on a dont_touch
# sink (ODB-0370). Its D and RESET_B are tied low and its clock pin is put on
# the clock net given, before the tree is built, so the tree clusters it with
# the other registers. It is no scan flop, so no chain takes it.
#
# spares::insert tiles the regions given, each into equal tiles of at most
# the pitch given, and puts one cluster into each tile, so that any cell that
# placement, the tree or repair puts into a region later lies within half a
# tile's diagonal of a cluster: at most 99 um for tiles of 140 um. The
# cluster stands at the tile's centre, moved onto the box of the logic cells
# in that tile where it holds any. That box is never farther from any of its
# cells than the centre is, and takes the cluster towards the logic where a
# tile is only partly used. A keep-out box moves the cluster to the nearest
# point outside it. Placement then legalizes the clusters with the rest.

namespace eval spares {
  # part name, master, tie net of each input in pin order
  variable parts {
    flop   sg13g2_dfrbp_1  {D 2 RESET_B 2}
    xor    sg13g2_xor2_1   {A 2 B 2}
    mux    sg13g2_mux2_1   {A0 2 A1 2 S 2}
    buf    sg13g2_buf_4    {A 2}
    tie2   sg13g2_tielo    {}
    tie1   sg13g2_tielo    {}
    inv0   sg13g2_inv_1    {A 0}
    inv1   sg13g2_inv_1    {A 0}
    nand0  sg13g2_nand2_1  {A 0 B 0}
    nand1  sg13g2_nand2_1  {A 0 B 0}
    nor0   sg13g2_nor2_1   {A 0 B 0}
    nor1   sg13g2_nor2_1   {A 1 B 1}
    aoi    sg13g2_a21oi_1  {A1 1 A2 1 B1 1}
    oai    sg13g2_o21ai_1  {A1 1 A2 1 B1 1}
    tie0   sg13g2_tielo    {}
    dio0   sg13g2_antennanp {}
    dio1   sg13g2_antennanp {}
  }
  # The first row of a cluster ends after this part
  variable row_break tie1
  variable cluster_area 0.0
}

# Is this instance logic that a fix may need a spare near?
proc spares::is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  return [expr {![string match *fill* [$master getName]] && ![string match *antenna* [$master getName]] \
    && ![string match *tie* [$master getName]] && ![string match *decap* [$master getName]]}]
}

# Put one cluster with its lower left corner near x, y (database units)
proc spares::cluster {block index x y clock_net} {
  variable parts
  variable row_break
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(3.78 * $dbu)}]
  set ties {}
  foreach tie {0 1 2} {
    lappend ties [odb::dbNet_create $block spare_${index}_lo$tie]
  }
  set column $x
  set made {}
  foreach {part master_name inputs} $parts {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_${index}_$part]
    $inst setLocation $column $y
    $inst setPlacementStatus PLACED
    foreach {pin tie} $inputs {
      [$inst findITerm $pin] connect [lindex $ties $tie]
    }
    if {[string match tie* $part]} {
      [$inst findITerm L_LO] connect [lindex $ties [string index $part end]]
    }
    if {$part eq "flop"} {
      [$inst findITerm CLK] connect $clock_net
    }
    lappend made $inst
    incr column [$master getWidth]
    if {$part eq $row_break} {
      set column $x
      incr y $row_height
    }
  }
  foreach net $ties {
    $net setSigType SIGNAL
    $net setDoNotTouch 1
  }
  return $made
}

# Tile the regions and put a cluster into each tile that holds logic
# regions, keepouts: lists of {x0 y0 x1 y1} in um
proc spares::insert {regions pitch clock_net keepouts} {
  variable parts
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.48 * $dbu)}]
  set core [$block getCoreArea]

  # The cluster's size, two rows
  set db [ord::get_db]
  set widths {0 0}
  set row 0
  foreach {part master_name inputs} $parts {
    lset widths $row [expr {[lindex $widths $row] + [[$db findMaster $master_name] getWidth]}]
    if {$part eq $spares::row_break} {
      set row 1
    }
  }
  set cluster_width [tcl::mathfunc::max {*}$widths]
  set cluster_height [expr {round(2 * 3.78 * $dbu)}]

  # Logic cell centres
  set centres {}
  foreach inst [$block getInsts] {
    if {[spares::is_logic $inst]} {
      set box [$inst getBBox]
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  set index 0
  set placed {}
  set made {}
  foreach region $regions {
    lassign [lmap v $region {expr {round($v * $dbu)}}] rx0 ry0 rx1 ry1
    set nx [expr {int(ceil(($rx1 - $rx0) / double($pitch * $dbu)))}]
    set ny [expr {int(ceil(($ry1 - $ry0) / double($pitch * $dbu)))}]
    set tw [expr {($rx1 - $rx0) / double($nx)}]
    set th [expr {($ry1 - $ry0) / double($ny)}]
    for {set j 0} {$j < $ny} {incr j} {
      for {set i 0} {$i < $nx} {incr i} {
        set tx0 [expr {$rx0 + $i * $tw}]
        set ty0 [expr {$ry0 + $j * $th}]
        set tx1 [expr {$tx0 + $tw}]
        set ty1 [expr {$ty0 + $th}]
        set count 0
        set bx0 Inf; set by0 Inf; set bx1 -Inf; set by1 -Inf
        foreach c $centres {
          lassign $c cx cy
          if {$cx >= $tx0 && $cx < $tx1 && $cy >= $ty0 && $cy < $ty1} {
            incr count
            set bx0 [expr {min($bx0, $cx)}]
            set by0 [expr {min($by0, $cy)}]
            set bx1 [expr {max($bx1, $cx)}]
            set by1 [expr {max($by1, $cy)}]
          }
        }
        # The tile's centre, onto the box of its logic
        set ax [expr {($tx0 + $tx1) / 2.0}]
        set ay [expr {($ty0 + $ty1) / 2.0}]
        if {$count} {
          set ax [expr {min(max($ax, $bx0), $bx1)}]
          set ay [expr {min(max($ay, $by0), $by1)}]
        }
        # Out of each keep-out box, with the cluster's own size
        foreach keepout $keepouts {
          lassign [lmap v $keepout {expr {round($v * $dbu)}}] kx0 ky0 kx1 ky1
          set kx0 [expr {$kx0 - $cluster_width / 2.0}]
          set kx1 [expr {$kx1 + $cluster_width / 2.0}]
          set ky0 [expr {$ky0 - $cluster_height / 2.0}]
          set ky1 [expr {$ky1 + $cluster_height / 2.0}]
          if {$ax > $kx0 && $ax < $kx1 && $ay > $ky0 && $ay < $ky1} {
            set moves [list [list [expr {$ax - $kx0}] $kx0 $ay] [list [expr {$kx1 - $ax}] $kx1 $ay] \
              [list [expr {$ay - $ky0}] $ax $ky0] [list [expr {$ky1 - $ay}] $ax $ky1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] - ax ay
          }
        }
        # Lower left corner on the site grid, inside the core
        set x [expr {round($ax - $cluster_width / 2.0)}]
        set y [expr {round($ay - $cluster_height / 2.0)}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $cluster_width)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $cluster_height)}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
        lappend made {*}[spares::cluster $block $index $x $y $clock_net]
        lappend placed [list $index [expr {$ax / $dbu}] [expr {$ay / $dbu}] $count]
        incr index
      }
    }
  }
  # Supplies first, since global_connect skips dont_touch cells
  global_connect
  set unpowered 0
  foreach inst $made {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unpowered
      }
    }
    if {![string match *_flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  if {$unpowered} {
    error "spares: $unpowered supply pins of spare cells left unconnected"
  }
  foreach entry $placed {
    lassign $entry n ax ay count
    puts [format "spares: cluster %d at %.1f %.1f um, %d logic cells in its tile" $n $ax $ay $count]
  }
  puts "spares: $index clusters of [expr {[llength $parts] / 3}] cells, [expr {[llength $parts] / 3 * $index}] cells"
  return $index
}
