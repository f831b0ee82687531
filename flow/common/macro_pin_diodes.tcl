# Diodes on hard macro inputs whose own metal the antenna check leaves out
#
# A macro's LEF gives each input pin the metal inside the macro that already
# hangs on its gate (ANTENNAMAXAREACAR, up to about 70 of the limit of 200 on
# the SRAM's address pins). The flow's antenna check counts only the wires
# outside the macro, so a net that it passes at 184 reaches 255 with the
# macro's own metal under the kit's deck (run slice_antenna_macros). This
# file adds the macro's ratio to the check's worst cumulative ratio of each
# macro input net, and puts a diode beside the pin of every net that then
# reaches the limit.

namespace eval macro_pin_diodes {
  variable limit 200.0

  # Each macro pin's largest ANTENNAMAXAREACAR in a LEF file
  proc pin_ratios {lef_files} {
    set ratios [dict create]
    foreach lef $lef_files {
      set channel [open $lef]
      set macro ""
      set pin ""
      while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
          set macro $name
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
          set pin $name
        } elseif {[regexp {^\s*ANTENNAMAXAREACAR\s+([0-9.eE+-]+)\s+LAYER} $line -> value]} {
          if {$macro eq "" || $pin eq ""} {
            close $channel
            error "macro_pin_diodes: ANTENNAMAXAREACAR outside a pin in $lef"
          }
          set key [list $macro $pin]
          if {![dict exists $ratios $key] || [dict get $ratios $key] < $value} {
            dict set ratios $key $value
          }
        }
      }
      close $channel
    }
    return $ratios
  }

  # The check's worst cumulative metal ratio of a net on layers that reach no
  # diffusion (those whose required ratio is the plain limit)
  proc outside_ratio {net_name} {
    variable limit
    utl::redirectStringBegin
    check_antennas -net $net_name -verbose
    set text [utl::redirectStringEnd]
    set pairs [regexp -all -inline \
      {Cumulative area ratio:\s+([0-9.]+)\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)} $text]
    if {$pairs eq {}} {
      error "macro_pin_diodes: no cumulative area ratio for net $net_name in:\n$text"
    }
    set worst 0.0
    foreach {- ratio required} $pairs {
      if {$required == $limit && $ratio > $worst} {
        set worst $ratio
      }
    }
    return $worst
  }

  # The macro input pins whose net reaches the limit with the macro's metal,
  # as {iterm outside inside} triples
  proc find {lef_files} {
    variable limit
    set ratios [pin_ratios $lef_files]
    set found {}
    set checked 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set key [list [$master getName] [[$iterm getMTerm] getName]]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![dict exists $ratios $key]} {
          continue
        }
        incr checked
        set inside [dict get $ratios $key]
        set outside [outside_ratio [[$iterm getNet] getName]]
        if {$outside + $inside >= $limit} {
          lappend found [list $iterm $outside $inside]
        }
      }
    }
    puts "macro_pin_diodes: $checked macro inputs with metal of their own checked, [llength $found] reach $limit"
    return $found
  }

  # Put a diode beside each pin and remove its net's wires; legalization and
  # routing are the caller's
  proc protect {found} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set index 0
    foreach entry $found {
      lassign $entry iterm outside inside
      set net [$iterm getNet]
      set box [$iterm getBBox]
      set diode [odb::dbInst_create $block $master "macro_pin_diode_$index"]
      $diode setLocation [expr {[$box xMin] - [$master getWidth]}] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts [format "macro_pin_diodes: %s/%s on %s, %.1f outside and %.1f inside the macro" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $outside $inside]
      incr index
    }
    return $index
  }
}
