#!/usr/bin/env tclsh
# Scan shift simulation

proc fail {message} {
  puts "scan: FAIL $message"
  exit 1
}

if {[llength $argv] < 2} {
  puts "usage: scan_shift.tcl NETLIST TOP \[BLOCK_NETLIST ...\]"
  puts "NETLIST may be a Verilog netlist or an OpenROAD database"
  exit 2
}
set netlists [lreplace $argv 1 1]
set top [lindex $argv 1]
set root [file normalize [file join [file dirname [info script]] ..]]

# Shift clock period and the Q delay given to every scan flop
# A zero-delay flop behind a clock buffer or gate samples its neighbour's
# new Q in Icarus, so each scan flop gets 100 ps from CLK to Q by SDF.
set period_ns 40
set q_delay_ns 0.1

# Check the tools and the kit models
foreach tool {iverilog vvp} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_models [list $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v]
set sram_dir $kit/sg13g2_sram/verilog
foreach file $cell_models {
  if {![file exists $file]} {
    fail "missing kit model $file"
  }
}

foreach path $netlists {
  if {![file exists $path]} {
    fail "no netlist $path"
  }
}
set work $root/build/scripts/scan/$top-[file rootname [file tail [lindex $netlists 0]]]
file mkdir $work
puts "scan: top $top, working in $work"

# Write a netlist from a database
set verilog_files {}
foreach path $netlists {
  if {[file extension $path] ne ".odb"} {
    lappend verilog_files $path
    continue
  }
  if {[auto_execok openroad] eq ""} {
    fail "openroad is not installed"
  }
  set verilog $work/[file rootname [file tail $path]].v
  set script [open $work/write_netlist.tcl w]
  puts $script "read_db [file normalize $path]"
  puts $script "write_verilog $verilog"
  close $script
  puts "scan: writing the netlist of $path"
  if {[catch {exec openroad -no_init -exit -threads 1 $work/write_netlist.tcl >& $work/write_netlist.log}]} {
    fail "openroad could not write the netlist, see $work/write_netlist.log"
  }
  lappend verilog_files $verilog
}

# Pin directions and ranges of a Verilog module text
proc read_ports {module text} {
  foreach {- direction range names} [regexp -all -inline {(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);} $text] {
    set bounds {}
    if {$range ne ""} {
      regexp {(\d+)\s*:\s*(\d+)} $range - msb lsb
      set bounds [list $msb $lsb]
    }
    foreach name [split $names ,] {
      set name [string trim $name]
      dict set ::direction $module $name $direction
      dict set ::range $module $name $bounds
    }
  }
}

# Read the cell models
proc read_models {path} {
  set file [open $path]
  set text [read $file]
  close $file
  foreach body [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {[regexp {\ymodule\s+(\w+)\s*\(} $body - module]} {
      read_ports $module $body
    }
  }
}
set direction [dict create]
set range [dict create]
set ports [dict create]
set macro_models {}
read_models [lindex $cell_models 0]
puts "scan: [dict size $direction] cell models read"

# Bits of a net expression, most significant first
proc bits_of {module expression} {
  set expression [string trim $expression]
  if {$expression eq ""} {
    return {}
  }
  if {[string index $expression 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $expression 1 end-1] ,] {
      lappend bits {*}[bits_of $module $part]
    }
    return $bits
  }
  if {[regexp {^(\d+)'[bBhHdD]} $expression - width]} {
    return [lrepeat $width constant]
  }
  if {[string index $expression 0] eq "\\"} {
    regexp {^\\(\S+)\s*(.*)$} $expression - name select
  } else {
    regexp {^([^\[\s]+)\s*(.*)$} $expression - name select
  }
  if {[regexp {^\[(\d+)\]$} $select - bit]} {
    return [list "$name\[$bit\]"]
  }
  if {[regexp {^\[(\d+):(\d+)\]$} $select - msb lsb]} {
    set bounds [list $msb $lsb]
  } elseif {[dict exists $::widths $module $name]} {
    set bounds [dict get $::widths $module $name]
  } else {
    return [list $name]
  }
  lassign $bounds msb lsb
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Read the netlists statement by statement
set widths [dict create]
set instances [dict create]
set aliases [dict create]
set modules {}
foreach path $verilog_files {
  puts "scan: reading $path"
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {//[^\n]*} $text {} text
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^endmodule\s*(.*)$} $statement - statement]} {
      set module ""
    }
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+)} $statement - module]} {
      lappend modules $module
      dict set instances $module {}
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$} $statement - kind msb lsb names]} {
      foreach name [split $names ,] {
        set name [string trim $name]
        regsub {^\\} $name {} name
        if {$msb ne ""} {
          dict set widths $module $name [list $msb $lsb]
        }
        if {$kind ne "wire"} {
          dict set direction $module $name $kind
          dict set range $module $name [expr {$msb eq "" ? {} : [list $msb $lsb]}]
          dict lappend ports $module $name
        }
      }
      continue
    }
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement - left right]} {
      dict lappend aliases $module [list $left $right]
      continue
    }
    if {[regexp {^(\S+)\s+(\\\S+|[^\s(]+)} $statement head cell name]} {
      regsub {^\\} $name {} name
      set open [string first "(" $statement [string length $head]]
      set close [string last ")" $statement]
      set pins [dict create]
      foreach piece [split [string map [list ")," \x01] [string range $statement $open+1 $close-1]] \x01] {
        set piece [string trim $piece]
        set paren [string first "(" $piece]
        dict set pins [string range $piece 1 $paren-1] [string trimright [string range $piece $paren+1 end] ")"]
      }
      dict set instances $module $name [list $cell $pins]
      continue
    }
    fail "cannot read the statement '[string range $statement 0 80]' in $path"
  }
}
if {$top ni $modules} {
  fail "no module $top in [join $verilog_files {, }]"
}

# Read the models of the macros that the netlists use
foreach module $modules {
  dict for {name entry} [dict get $instances $module] {
    set cell [lindex $entry 0]
    if {![dict exists $direction $cell] && $cell ni $modules} {
      if {![file exists $sram_dir/$cell.v]} {
        fail "no model for cell $cell"
      }
      read_models $sram_dir/$cell.v
      lappend macro_models $sram_dir/$cell.v
    }
  }
}

# Cell kinds on a chain
proc is_buffer {cell} {
  return [regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} $cell]
}
proc is_inverter {cell} {
  return [regexp {^sg13g2_inv_\d+$} $cell]
}
proc is_latch {cell} {
  return [regexp {^sg13g2_dl[lh]r?q?_\d+$} $cell]
}
proc is_scan_flop {cell} {
  return [dict exists $::direction $cell SCD]
}

# Index every net of a module by its loads
proc index_module {module} {
  set ::parent [dict create]
  if {[dict exists $::aliases $module]} {
    foreach pair [dict get $::aliases $module] {
      lassign $pair left right
      foreach a [bits_of $module $left] b [bits_of $module $right] {
        dict set ::parent [canonical $a] [canonical $b]
      }
    }
  }
  set ::loads [dict create]
  dict for {name entry} [dict get $::instances $module] {
    lassign $entry cell pins
    dict for {pin expression} $pins {
      if {![dict exists $::direction $cell $pin]} {
        fail "$module: cell $cell of $name has no pin $pin"
      }
      if {[dict get $::direction $cell $pin] ne "input"} {
        continue
      }
      set bits [bits_of $module $expression]
      set bounds [dict get $::range $cell $pin]
      set position 0
      foreach bit $bits {
        if {$bounds eq ""} {
          set number ""
        } else {
          set number [expr {[lindex $bounds 0] - $position}]
        }
        dict lappend ::loads [canonical $bit] [list $name $pin $number]
        incr position
      }
    }
  }
  foreach port [dict get $::ports $module] {
    if {[dict get $::direction $module $port] ne "output"} {
      continue
    }
    foreach bit [bits_of $module $port] {
      dict lappend ::loads [canonical $bit] [list "" $port $bit]
    }
  }
}

proc canonical {bit} {
  while {[dict exists $::parent $bit]} {
    set bit [dict get $::parent $bit]
  }
  return $bit
}

# Net of one output pin bit of an instance
proc output_bit {module name pin {number ""}} {
  lassign [dict get $::instances $module $name] cell pins
  if {![dict exists $pins $pin]} {
    return ""
  }
  set bits [bits_of $module [dict get $pins $pin]]
  if {$number ne ""} {
    set bits [list [lindex $bits [expr {[lindex [dict get $::range $cell $pin] 0] - $number}]]]
  }
  set bit [lindex $bits 0]
  if {$bit eq "" || $bit eq "constant"} {
    return ""
  }
  return [canonical $bit]
}

# Scan elements reached from nets through buffers and inverters
proc next_elements {module sources} {
  set found {}
  set seen [dict create]
  while {[llength $sources]} {
    set sources [lassign $sources source]
    lassign $source bit parity
    if {$bit eq "" || [dict exists $seen $bit]} {
      continue
    }
    dict set seen $bit 1
    if {![dict exists $::loads $bit]} {
      continue
    }
    foreach load [dict get $::loads $bit] {
      lassign $load name pin number
      if {$name eq ""} {
        if {$pin eq "scan_out"} {
          lappend found [list port $number $parity]
        }
        continue
      }
      set cell [lindex [dict get $::instances $module $name] 0]
      if {[is_buffer $cell]} {
        lappend sources [list [output_bit $module $name X] $parity]
      } elseif {[is_inverter $cell]} {
        lappend sources [list [output_bit $module $name Y] [expr {!$parity}]]
      } elseif {$pin eq "SCD" && [is_scan_flop $cell]} {
        lappend found [list flop $name $parity]
      } elseif {$pin eq "D" && [is_latch $cell]} {
        lappend found [list latch $name $parity]
      } elseif {$pin eq "scan_in" && $cell in $::modules} {
        lappend found [list block $name $parity $number]
      }
    }
  }
  return $found
}

# Follow every chain of a module from scan_in to scan_out
proc trace_module {module} {
  if {[dict exists $::traced $module]} {
    return [dict get $::traced $module]
  }
  set blocks {}
  dict for {name entry} [dict get $::instances $module] {
    set cell [lindex $entry 0]
    if {$cell in $::modules} {
      lappend blocks $cell
    }
  }
  foreach cell [lsort -unique $blocks] {
    trace_module $cell
  }
  puts "scan: tracing the chains of $module"
  index_module $module
  if {![dict exists $::direction $module scan_in] || ![dict exists $::direction $module scan_out]} {
    fail "$module has no scan_in or scan_out port"
  }
  set on_chain [dict create]
  set chains {}
  foreach in_bit [lreverse [bits_of $module scan_in]] {
    regexp {\[(\d+)\]$} $in_bit - chain
    set sources [list [list [canonical $in_bit] 0]]
    set length 0
    set parity 0
    set members {}
    set last "scan_in\[$chain\]"
    while 1 {
      set found [next_elements $module $sources]
      if {[llength $found] == 0} {
        fail "$module chain $chain: nothing in the chain after $last, scan_out\[$chain\] is not reached"
      }
      if {[llength $found] > 1} {
        fail "$module chain $chain: $last feeds [llength $found] scan elements: [lrange $found 0 3]"
      }
      lassign [lindex $found 0] kind name step number
      set parity [expr {$parity ^ $step}]
      if {$kind eq "port"} {
        if {$name ne "scan_out\[$chain\]"} {
          fail "$module chain $chain: $last reaches $name instead of scan_out\[$chain\]"
        }
        break
      }
      set element [expr {$kind eq "block" ? "$name/scan_in\[$number\]" : $name}]
      if {[dict exists $on_chain $element]} {
        fail "$module chain $chain: $element is reached twice, the chain loops after $last"
      }
      dict set on_chain $element $chain
      set last $element
      if {$kind eq "block"} {
        set cell [lindex [dict get $::instances $module $name] 0]
        set inner [dict get $::traced $cell $number]
        incr length [dict get $inner length]
        set parity [expr {$parity ^ [dict get $inner parity]}]
        foreach path [dict get $inner members] {
          lappend members [list $name {*}$path]
        }
        set sources [list [list [output_bit $module $name scan_out $number] 0]]
        continue
      }
      if {$kind eq "flop"} {
        incr length
        lappend members [list $name]
      }
      set sources [list [list [output_bit $module $name Q] 0] [list [output_bit $module $name Q_N] 1]]
    }
    dict set chains $chain [dict create length $length parity $parity members $members]
    puts "scan: $module chain $chain: $length flops[expr {$parity ? ", inverting" : ""}]"
  }

  # Every scan flop and block chain must sit on a chain
  set stray {}
  dict for {name entry} [dict get $::instances $module] {
    set cell [lindex $entry 0]
    if {[is_scan_flop $cell] && ![dict exists $on_chain $name]} {
      lappend stray $name
    }
    if {$cell in $::modules} {
      foreach number [dict keys [dict get $::traced $cell]] {
        if {![dict exists $on_chain "$name/scan_in\[$number\]"]} {
          lappend stray "$name/scan_in\[$number\]"
        }
      }
    }
  }
  if {[llength $stray]} {
    fail "$module: [llength $stray] scan flops or block chains are on no chain, among them [join [lrange $stray 0 4] {, }]"
  }
  dict set ::traced $module $chains
  return $chains
}
set traced [dict create]
set chains [trace_module $top]
set chain_count [dict size $chains]
set longest 0
set flops 0
dict for {chain entry} $chains {
  set longest [expr {max($longest, [dict get $entry length])}]
  incr flops [dict get $entry length]
}
puts "scan: $chain_count chains, $flops flops, the longest $longest"

# Give every scan flop its Q delay
# Icarus splits SDF instance paths at every dot, even an escaped one, and
# the flat names contain dots, so each flop is annotated in its own scope.
set annotations {}
set delay_files [dict create]
dict for {chain entry} $chains {
  foreach path [dict get $entry members] {
    set module $top
    foreach name [lrange $path 0 end-1] {
      set module [lindex [dict get $instances $module $name] 0]
    }
    set cell [lindex [dict get $instances $module [lindex $path end]] 0]
    if {![dict exists $delay_files $cell]} {
      set outputs "(IOPATH (posedge CLK) Q ($q_delay_ns) ($q_delay_ns))"
      if {[dict exists $direction $cell Q_N]} {
        append outputs " (IOPATH (posedge CLK) Q_N ($q_delay_ns) ($q_delay_ns))"
      }
      set sdf [open $work/$cell.sdf w]
      puts $sdf "(DELAYFILE\n  (SDFVERSION \"3.0\")\n  (TIMESCALE 1ns)"
      puts $sdf "  (CELL (CELLTYPE \"$cell\") (INSTANCE)\n    (DELAY (ABSOLUTE $outputs))))"
      close $sdf
      dict set delay_files $cell $work/$cell.sdf
    }
    set scope [join [lmap name $path {expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "\\$name "}}] .]
    lappend annotations "    \$sdf_annotate(\"[dict get $delay_files $cell]\", dut.$scope);"
  }
}

# Connect the netlist for shift
# Every clock runs at the shift period, resets come straight from their
# pins in test mode, and other inputs are held at 0.
set include [open $work/scan_shift_netlist.vh w]
set connections {}
foreach port [dict get $ports $top] {
  set kind [dict get $direction $top $port]
  set bounds [dict get $range $top $port]
  set width [expr {$bounds eq "" ? 1 : abs([lindex $bounds 0] - [lindex $bounds 1]) + 1}]
  if {$port eq "scan_in" || $port eq "scan_out"} {
    if {$width != $chain_count} {
      fail "$port has $width bits for $chain_count chains"
    }
    set signal $port
  } elseif {$kind ne "input"} {
    set signal ""
  } elseif {[regexp {clk$} $port]} {
    set signal shift_clk
    puts "scan: $port runs at $period_ns ns"
  } elseif {[regexp {rst_n$} $port]} {
    set signal reset_n
    puts "scan: $port is released before the shift"
  } elseif {$port eq "test_mode" || $port eq "scan_en"} {
    set signal "1'b1"
    puts "scan: $port held at 1"
  } else {
    set signal "{$width{1'b0}}"
  }
  lappend connections "    .$port ($signal)"
}
puts $include "  $top dut (\n[join $connections ",\n"]\n  );\n"
puts $include "  initial begin"
puts $include [join $annotations \n]
dict for {chain entry} $chains {
  puts $include "    traced\[$chain\] = [dict get $entry length];"
  puts $include "    inverting\[$chain\] = 1'b[dict get $entry parity];"
}
puts $include "  end"
close $include

# Compile the testbench, the netlists and the kit models
# Icarus rejects the conditional edge paths and timing checks of the cell
# models with a line for each, so those lines are counted and left out.
set sources [list $root/tests/scan/scan_shift_tb.v {*}$verilog_files {*}$cell_models {*}[lsort -unique $macro_models]]
if {[llength $macro_models]} {
  lappend sources $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v
}
puts "scan: compiling with iverilog -g2012 -gspecify"
set compile_log $work/compile.log
set status [catch {exec iverilog -g2012 -gspecify -DFUNCTIONAL -I $work -s scan_shift_tb -o $work/scan_shift.vvp \
  -Pscan_shift_tb.CHAINS=$chain_count -Pscan_shift_tb.LONGEST=$longest -Pscan_shift_tb.PERIOD=$period_ns \
  {*}$sources >& $compile_log}]
set file [open $compile_log]
set ignored 0
foreach line [split [read $file] \n] {
  if {[string match "*sorry: ifnone with an edge-sensitive path*" $line] || [string match "*Timing checks are not supported*" $line]} {
    incr ignored
  } elseif {$line ne ""} {
    puts $line
  }
}
close $file
if {$status} {
  fail "compile error, see $compile_log"
}
puts "scan: compiled, $ignored specify lines of the cell models ignored"

# Shift
puts "scan: running vvp"
set start [clock seconds]
set run_log $work/run.log
set log [open $run_log w]
set pipe [open "|vvp -n $work/scan_shift.vvp 2>@1"]
set last ""
set sdf_problems 0
set failed {}
while {[gets $pipe line] >= 0} {
  puts $line
  puts $log $line
  if {[string match "SDF *" $line]} {
    incr sdf_problems
  }
  if {[regexp {^scan: chain (\d+): .*, FAIL$} $line - chain]} {
    lappend failed $chain
  }
  if {$line ne ""} {
    set last $line
  }
}
set status [catch {close $pipe}]
close $log
puts "scan: simulation took [expr {[clock seconds] - $start}] s"

# Judge the run
if {$status} {
  fail "vvp stopped with an error, see $run_log"
}
if {$sdf_problems} {
  fail "$sdf_problems SDF messages, so some flops may lack their Q delay, see $run_log"
}
if {[llength $failed]} {
  fail "the pattern did not come out of [expr {[llength $failed] > 1 ? "chains" : "chain"}] [join $failed {, }], see $run_log"
}
if {$last ne "SCAN PASS"} {
  fail "no verdict from the testbench, see $run_log"
}
puts "scan: PASS, [join [lmap {chain entry} $chains {dict get $entry length}] { }] flops on chains 0 to [expr {$chain_count - 1}]"
