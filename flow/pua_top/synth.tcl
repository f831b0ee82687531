# Slice black boxes for synthesis

# Strip the parameters from the slice instances
# The frontend copies the slice's parameters, and even its generate
# variables, onto every black-box instance, and the netlist readers of the
# later steps accept none. The slice is hardened with its defaults.
set dump $::env(OBJECTS_DIR)/slice_instances.il
tee -q -o $dump dump t:pua_slice
set file [open $dump]
set text [read $file]
close $file
set names [lsort -unique [lmap {match name} [regexp -all -inline {parameter \\(\S+)} $text] {set name}]]
foreach name $names {
  setparam -unset $name t:pua_slice
}
puts "synth: removed parameters $names from the slice instances"
