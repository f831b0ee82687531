# Incremental global routing with overflow

# Let incremental global routing finish with overflow
# The flow's incremental rounds after repair omit -allow_congestion and stop
# on the overflow that the first round was allowed to leave. That overflow
# goes to detailed routing, so each incremental round is given the flag too.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}
