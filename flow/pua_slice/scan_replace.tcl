# Scan flop replacement

# Swap every flop for its scan twin
# This must run before the power grid, since scan_replace crashes on IHP once
# the grid exists. Each flop keeps its name.
scan_replace

# Join every scan enable to scan_en
# Clock gates have an SCE pin too, which stays on test_mode.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  incr scan_flops
}
puts "scan: $scan_flops flops replaced, scan enables joined to scan_en"
