# Diodes at the slice pins and the header SRAM inputs

set block [ord::get_db_block]
set diode_width [[[ord::get_db] findMaster sg13g2_antennanp] getWidth]

# Row nearest to a point, at or below a given top edge
proc diode_row {x y top} {
  set best ""
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax] || [$box yMax] > $top} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# Place a diode on a net at a point, to be legalized later
proc add_diode {net name x row} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create [ord::get_db_block] $master $name]
  set box [$row getBBox]
  $diode setOrient [$row getOrient]
  $diode setLocation $x [$box yMin]
  $diode setPlacementStatus PLACED

  # Lift dont_touch for the connection, since odb refuses it on such a net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
}

# Find the nets that already carry a diode
# Such a diode stands where its owner placed it, such as on a long lane, and
# its net gets no other. The diodes placed here are not counted, so that each
# slice pin on a net that reaches several slices still gets its own.
set protected [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      dict set protected [[$iterm getNet] getName] 1
    }
  }
}

# Protect every signal pin of each slice
# The slice's gates and drivers join the top's wires only at the pin's layer,
# Metal4. Below it, a top gate behind a slice output has no diffusion on its
# net, and from it up, a slice gate collects the top's wires before the top's
# own driver may join them. The clock pin is left out because its trunk is
# drawn as fixed wires and its gate area inside the slice is 2.9 um2.
set inputs 0
set gates 0
set skipped 0
foreach slice_name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set slice [$block findInst $slice_name]
  set slice_box [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "core_clk"} {
      continue
    }
    if {[dict exists $protected [$net getName]]} {
      incr skipped
      continue
    }
    set pin_name [regsub -all {[^A-Za-z0-9]} [[$iterm getMTerm] getName] _]

    # Put a diode under an input pin
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax] - $diode_width) / 2}]
      set row [diode_row $x [$slice_box yMin] [$slice_box yMin]]
      if {$row eq ""} {
        error "diodes: no row under $slice_name/[[$iterm getMTerm] getName]"
      }
      add_diode $net "diode_${slice_name}_$pin_name" $x $row
      incr inputs
      continue
    }

    # Put a diode beside every top gate that an output drives
    set index 0
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set inst_box [$inst getBBox]
      set row [diode_row [$inst_box xMax] [$inst_box yMin] [$inst_box yMax]]
      if {$row eq ""} {
        error "diodes: no row beside [$inst getName]"
      }
      add_diode $net "diode_${slice_name}_${pin_name}_$index" [$inst_box xMax] $row
      incr index
      incr gates
    }
  }
}

# Put a diode under every input pin of each header SRAM
# The flow's antenna check leaves out the metal that the SRAM itself hangs
# on each input gate (10.6 um2 of Metal2 and 3.8 of Metal3 on an address
# pin, by its LEF), and divides by the LEF's gate area of 0.20 um2, where
# the kit's deck finds about 0.17 in the layout. The repair after global
# routing therefore passed an address net at 112.5 that the strict deck
# read as 232.8, 63.2 of it on the SRAM's own Metal2 (run
# slice_clock_buffers). As at the slices' inputs, each driven pin gets a
# diode in the row under it, before routing. Clock pins are left out, being
# driven by the tree's buffers beside them, and so are pins tied by a tie
# cell, whose nets are short and end on a supply.
set sram_pins 0
set sram_skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "pua_slice"} {
    continue
  }
  set inst_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[string match *CLK $pin]} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    if {[dict exists $protected [$net getName]]} {
      incr sram_skipped
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMax] > ([$inst_box yMin] + [$inst_box yMax]) / 2} {
      error "diodes: [$inst getName]/$pin is not on the SRAM's south edge"
    }
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - $diode_width) / 2}]
    set row [diode_row $x [$inst_box yMin] [$inst_box yMin]]
    if {$row eq ""} {
      error "diodes: no row under [$inst getName]/$pin"
    }
    set pin_name [regsub -all {[^A-Za-z0-9]} $pin _]
    set inst_name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
    add_diode $net "diode_${inst_name}_$pin_name" $x $row
    incr sram_pins
  }
}
if {$sram_pins == 0} {
  error "diodes: no header SRAM input found"
}

# Join the diodes' supplies and legalize them
global_connect
detailed_placement
check_placement -verbose
puts "diodes: [expr {$inputs + $gates + $sram_pins}] diodes, $inputs under slice inputs, $gates beside gates that slice outputs drive and $sram_pins under header SRAM inputs, [expr {$skipped + $sram_skipped}] pins already protected"
