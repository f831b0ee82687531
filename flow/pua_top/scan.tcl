# Scan replacement of the top's own flops

# Swap every flop for its scan twin
# This must run before the power grid is built, where scan_replace crashes.
# The scan pins stay open until the chains are stitched after global
# placement.
set_dft_config -max_chains 5 -clock_mixing no_mix
scan_replace

# Count the scan flops
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan: $scan_flops scan flops"
