# Clock trunk nets of the top

# Follow each slice's clock pin back through the trunk buffers to the port
# The trunk is the port net, the root's net up the channel and the stub
# from each slice buffer to its slice pin (trunk_cells.tcl).
proc trunk_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set net [[[$block findInst $name] findITerm core_clk] getNet]
    while {$net ni $trunks} {
      lappend trunks $net
      if {[llength [$net getBTerms]]} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "trunks: net [$net getName] has no driver"
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $trunks
}
