# Scan enable of one flop tied low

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

# Walk chain 2 to its 100th flop
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[2\]"] getNet]
for {set position 1} {$position <= 100} {incr position} {
  set flop [next_flop $net]
  set net [[$flop findITerm Q] getNet]
}

# Tie its scan enable to a new tie-low cell
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_scan_enable_tie]
set low [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L_LO] connect $low
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect $low
puts "case: scan enable of [$flop getName] tied low"
write_verilog $::env(CASE_NETLIST)
