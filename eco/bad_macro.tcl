# a copy of the database with one bank moved by one row, for the macro check's bad input
read_db $::env(ECO_ODB)
set inst [[ord::get_db_block] findInst {u_band.g_bank\[3\].u_sram.u_macro}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 3780}]
$inst setPlacementStatus FIRM
write_db $::env(ECO_OUT)
