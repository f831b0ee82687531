# Bank turned away from its channel

# Turn the east bank of the west pair to R90, so its pins face the other pair
read_db $::env(CHECK_DB)
set bank [[ord::get_db_block] findInst {g_bank\[1\].u_bank/u_sram/u_macro}]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus FIRM
puts "case: [$bank getName] turned to [$bank getOrient]"
write_db $::env(CASE_DB)
