# Two flops of one scan chain swapped

# Find the flop whose scan input a net feeds, through buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      return [next_flop [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  error "no scan flop after [$net getName]"
}

# Walk chain 1 to its 10th and 20th flops
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[1\]"] getNet]
set flops {}
for {set position 1} {$position <= 20} {incr position} {
  set flop [next_flop $net]
  lappend flops $flop
  set net [[$flop findITerm Q] getNet]
}
set first [lindex $flops 9]
set second [lindex $flops 19]

# Swap their scan inputs, which cuts the chain short and closes a loop
set first_scd [$first findITerm SCD]
set second_scd [$second findITerm SCD]
set first_net [$first_scd getNet]
set second_net [$second_scd getNet]
$first_scd disconnect
$second_scd disconnect
$first_scd connect $second_net
$second_scd connect $first_net
puts "case: scan inputs of [$first getName] and [$second getName] swapped"
write_verilog $::env(CASE_NETLIST)
