#!/usr/bin/env tclsh
# Top outline from the slice abstract

# Read the SIZE of one macro from a LEF file
proc macro_size {path macro} {
  set file [open $path]
  set text [read $file]
  close $file
  set pattern "MACRO\\s+$macro\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)\\s*;"
  if {![regexp $pattern $text -> width height]} {
    error "no SIZE for $macro in $path"
  }
  return [list $width $height]
}

lassign $argv what slice_lef sram_lef
lassign [macro_size $slice_lef pua_slice] slice_width slice_height
lassign [macro_size $sram_lef RM_IHPSG13_1P_512x32_c2_bm_bist] sram_width sram_height
set channel $env(TOP_CHANNEL)
set margin $env(TOP_MARGIN)

# Size the south strip
# The strip holds a header SRAM row above a band of standard-cell rows,
# and a channel separates it from the south slices.
set strip [expr {$sram_height + $env(TOP_STRIP_LOGIC)}]

# Take the larger of the two spans, so that the die is square
set across [expr {2 * $slice_width + $channel}]
set upward [expr {$strip + $channel + 2 * $slice_height + $channel}]
set side [expr {ceil(max($across, $upward) + 2 * $margin)}]
set far [expr {$side - $margin}]

switch -- $what {
  die {puts "0 0 $side $side"}
  core {puts "$margin $margin $far $far"}
  default {error "usage: top_outline.tcl die|core SLICE_LEF SRAM_LEF"}
}
