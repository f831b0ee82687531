# Spare cluster removed and spare gate resized

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set cluster 5
if {[info exists ::env(CASE_CLUSTER)]} {
  set cluster $::env(CASE_CLUSTER)
}
set resized spare_12_nand0
if {[info exists ::env(CASE_RESIZED)]} {
  set resized $::env(CASE_RESIZED)
}

# Remove every cell and tie net of one cluster
# odb refuses to destroy, disconnect or swap a dont_touch object, so the
# flags are lifted first.
set cells [lmap inst [$block getInsts] {expr {[string match spare_${cluster}_* [$inst getName]] ? $inst : [continue]}}]
set nets [lmap net [$block getNets] {expr {[string match spare_${cluster}_lo* [$net getName]] ? $net : [continue]}}]
foreach object [concat $cells $nets] {
  $object setDoNotTouch 0
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
set removed [llength [concat $cells $nets]]
if {$removed == 0} {
  error "case: cluster $cluster not found"
}
puts "case: cluster $cluster removed, $removed cells and nets"

# Resize one spare gate to drive 2
set inst [$block findInst $resized]
if {$inst eq "NULL"} {
  error "case: no instance $resized"
}
set old_master [[$inst getMaster] getName]
if {![regsub {_1$} $old_master _2 new_name]} {
  error "case: $resized is $old_master, not a drive 1 cell"
}
set new_master [[ord::get_db] findMaster $new_name]
if {$new_master eq "NULL"} {
  error "case: no master $new_name"
}
$inst setDoNotTouch 0
$inst swapMaster $new_master
$inst setDoNotTouch 1
puts "case: $resized resized from $old_master to [[$inst getMaster] getName]"
write_db $::env(CASE_DB)
