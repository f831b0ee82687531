# Slack by path class

# Report the worst slack, the total negative slack and the failing endpoints
# of the paths that the filter selects, for setup and for hold
proc report_path_class {tool class filter} {
  foreach {side label} {max setup min hold} {
    set worst none
    foreach path [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $side {*}$filter -slack_max 0.0 \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [get_property $path slack]
      if {$slack < 0.0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst ne "none"} {
      set worst [format %.3f $worst]
    }
    puts "$tool class $class $label worst $worst total [format %.3f $total] failing $failing"
  }
}

# Collect the register pins of the top's own cells and of the slices
# The header SRAMs have no sequential group in their Liberty, so their clock
# and input pins are added by name.
proc top_register_pins {kind} {
  set pins {}
  foreach pin [all_registers -edge_triggered -${kind}_pins] {
    if {![string match u_slice* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set srams [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist" *]
  foreach sram $srams {
    if {$kind eq "clock"} {
      lappend pins {*}[get_pins -of_objects $sram -filter "name == A_CLK"]
    } else {
      lappend pins {*}[get_pins -of_objects $sram -filter "direction == input && name != A_CLK"]
    }
  }
  return $pins
}
