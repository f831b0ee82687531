# Slice timing view

# Read the libraries of one corner
# Each corner gets a session of its own. With several corners loaded, every
# view would get the slow corner's clock-to-output and hide hold misses at
# the top.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# Read the flow's constraints without driving cells
set sdc_mode abstract
source $::env(ABSTRACT_SDC)

# Estimate the wires of the placed slice
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the view
# The model must not carry the clock's source latency, which the top adds.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pua_slice_$corner -cell_name pua_slice $::env(ABSTRACT_LIB)
puts "abstract: $corner view written to $::env(ABSTRACT_LIB)"
