# Spare cell clusters

namespace eval spares {
  # Part, master and the tie net of each input
  # The kit's fanout limit of 8 binds a tie cell too, so the 24 inputs share
  # three tie cells.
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

  # Logic that a fix may need a spare near
  proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
      return 0
    }
    foreach kind {fill antenna tie decap} {
      if {[string match *$kind* [$master getName]]} {
        return 0
      }
    }
    return 1
  }

  # Rows of parts, each at most the given width (database units)
  proc rows {width} {
    variable parts
    set rows {{}}
    set used 0
    foreach {part master_name inputs} $parts {
      set part_width [[[ord::get_db] findMaster $master_name] getWidth]
      if {$used > 0 && $used + $part_width > $width} {
        lappend rows {}
        set used 0
      }
      lset rows end [concat [lindex $rows end] [list $part $master_name $inputs]]
      incr used $part_width
    }
    return $rows
  }

  # Size of a cluster in rows of at most the given width
  proc size {width} {
    set widest 0
    foreach row [rows $width] {
      set used 0
      foreach {part master_name inputs} $row {
        incr used [[[ord::get_db] findMaster $master_name] getWidth]
      }
      set widest [expr {max($widest, $used)}]
    }
    return [list $widest [expr {[llength [rows $width]] * round(3.78 * [[ord::get_db_block] getDbUnitsPerMicron])}]]
  }

  # Build one cluster from its lower left corner
  proc cluster {index x y width clock_net} {
    set block [ord::get_db_block]
    set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
    set ties {}
    foreach tie {0 1 2} {
      set net [odb::dbNet_create $block spare_${index}_lo$tie]
      $net setSigType SIGNAL
      lappend ties $net
    }
    set made {}
    foreach row [rows $width] {
      set column $x
      foreach {part master_name inputs} $row {
        set master [[ord::get_db] findMaster $master_name]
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
      }
      incr y $row_height
    }
    foreach net $ties {
      $net setDoNotTouch 1
    }
    return $made
  }

  # Move a point out of each keep-out box, the cluster's size around it
  proc clear {x y width height keepouts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach keepout $keepouts {
      lassign [lmap v $keepout {expr {round($v * $dbu)}}] x0 y0 x1 y1
      set x0 [expr {$x0 - $width / 2.0}]
      set x1 [expr {$x1 + $width / 2.0}]
      set y0 [expr {$y0 - $height / 2.0}]
      set y1 [expr {$y1 + $height / 2.0}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] - x y
      }
    }
    return [list $x $y]
  }
}

# Put a cluster into every tile of each region
# Each region (x0 y0 x1 y1 in um) is cut into equal tiles of at most the
# pitch, so that any cell that lands in a region later, repair buffers
# included, lies within half a tile's diagonal of a cluster. A cluster stands
# at its tile's centre, moved onto the box of the logic cells in the tile.
# That box is never farther from any of its cells than the centre is, and it
# keeps the cluster by the logic in a tile that is only partly used. A
# finder, if given, takes the corner and returns a free one nearby.
proc spares::insert {regions pitch clock_net keepouts {width 0} {finder ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.48 * $dbu)}]
  set core [$block getCoreArea]
  if {$width == 0} {
    set width [expr {round(31 * $dbu)}]
  }
  lassign [spares::size $width] cluster_width cluster_height

  set centres {}
  foreach inst [$block getInsts] {
    if {[spares::is_logic $inst]} {
      set box [$inst getBBox]
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*_flop]]
  set first $index
  set made {}
  foreach region $regions {
    lassign [lmap v $region {expr {round($v * $dbu)}}] rx0 ry0 rx1 ry1
    set nx [expr {int(ceil(($rx1 - $rx0) / double($pitch * $dbu)))}]
    set ny [expr {int(ceil(($ry1 - $ry0) / double($pitch * $dbu)))}]
    set tile_width [expr {($rx1 - $rx0) / double($nx)}]
    set tile_height [expr {($ry1 - $ry0) / double($ny)}]
    for {set j 0} {$j < $ny} {incr j} {
      for {set i 0} {$i < $nx} {incr i} {
        set tx0 [expr {$rx0 + $i * $tile_width}]
        set ty0 [expr {$ry0 + $j * $tile_height}]
        set tx1 [expr {$tx0 + $tile_width}]
        set ty1 [expr {$ty0 + $tile_height}]

        # Centre onto the tile's logic
        set count 0
        set bx0 Inf; set by0 Inf; set bx1 -Inf; set by1 -Inf
        foreach centre $centres {
          lassign $centre cx cy
          if {$cx >= $tx0 && $cx < $tx1 && $cy >= $ty0 && $cy < $ty1} {
            incr count
            set bx0 [expr {min($bx0, $cx)}]
            set by0 [expr {min($by0, $cy)}]
            set bx1 [expr {max($bx1, $cx)}]
            set by1 [expr {max($by1, $cy)}]
          }
        }
        set ax [expr {($tx0 + $tx1) / 2.0}]
        set ay [expr {($ty0 + $ty1) / 2.0}]
        if {$count} {
          set ax [expr {min(max($ax, $bx0), $bx1)}]
          set ay [expr {min(max($ay, $by0), $by1)}]
        }
        lassign [spares::clear $ax $ay $cluster_width $cluster_height $keepouts] ax ay

        # Snap the corner to the site grid inside the core
        set x [expr {round($ax - $cluster_width / 2.0)}]
        set y [expr {round($ay - $cluster_height / 2.0)}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $cluster_width)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $cluster_height)}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
        if {$finder ne ""} {
          set corner [$finder $x $y $cluster_width $cluster_height]
          if {$corner eq ""} {
            error "spares: no free place for a cluster near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
          }
          lassign $corner x y
        }
        lappend made {*}[spares::cluster $index $x $y $width $clock_net]
        puts [format "spares: cluster %d at %.1f %.1f um, %d logic cells in its tile" $index \
          [expr {($x + $cluster_width / 2.0) / $dbu}] [expr {($y + $cluster_height / 2.0) / $dbu}] $count]
        incr index
      }
    }
  }

  # Connect supplies before dont_touch, which global_connect skips
  global_connect
  foreach inst $made {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName] [[$iterm getMTerm] getName] is on no supply"
      }
    }
    if {![string match *_flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "spares: [expr {$index - $first}] clusters, [llength $made] cells"
}
