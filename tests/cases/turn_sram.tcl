source tests/cases/fault_db.tcl
set database build/lane_part/final.odb
set block [open_fault_db $database]

# A quarter turn in place.
set sram [$block findInst {g_bank[2].u_sram.u_macro}]
if {$sram eq "NULL"} {
  error "no SRAM g_bank\[2\] in $database"
}
$sram setPlacementStatus PLACED
$sram setOrient R90
$sram setPlacementStatus FIRM

save_fault_db
