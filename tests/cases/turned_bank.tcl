# Bank turned away from its channel

# Turn the lower bank of the north pair to R0, so its pins face the other pair
read_db $::env(CHECK_DB)
set bank [[ord::get_db_block] findInst {g_bank\[1\].u_bank/u_sram/u_macro}]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM
puts "case: [$bank getName] turned to [$bank getOrient]"
write_db $::env(CASE_DB)
