read_db $::env(CHECK_DB)
set ch0 [[ord::get_db_block] findInst u_ch0/u_mem]
$ch0 setPlacementStatus PLACED
$ch0 setOrient R90
$ch0 setPlacementStatus FIRM
write_db $::env(TURNED_DB)
