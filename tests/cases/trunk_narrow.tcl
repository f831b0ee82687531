# Clock trunk rule at minimum width

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set sink u_slice0/core_clk
if {[info exists ::env(CASE_SINK)]} {
  set sink $::env(CASE_SINK)
}

# Find the rule of the trunk that feeds the sink
set slash [string last / $sink]
set inst [$block findInst [string range $sink 0 [expr {$slash - 1}]]]
set net [[$inst findITerm [string range $sink [expr {$slash + 1}] end]] getNet]
set rule [$net getNonDefaultRule]
if {$rule eq "NULL"} {
  error "case: net [$net getName] has no non-default rule"
}

# Narrow the rule's Metal4 width to the layer's minimum
# Routed segments take their width from the rule when the wire is read, so
# every Metal4 segment of the trunks comes back at the minimum, as if the
# rule had been created with the default width.
set layer [[[ord::get_db] getTech] findLayer Metal4]
set layer_rule [$rule getLayerRule $layer]
set width [$layer_rule getWidth]
$layer_rule setWidth [$layer getWidth]
puts "case: rule [$rule getName] of net [$net getName] narrowed on Metal4 from $width to [$layer getWidth] dbu"
write_db $::env(CASE_DB)
