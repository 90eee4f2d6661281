source tests/cases/fault_db.tcl
set database build/sarangi_top/final.odb
set block [open_fault_db $database]
set dbu [$block getDbUnitsPerMicron]

# The east partition moves 1.08 um east, which widens the channel west of it
# from 11.592 to 12.672 um.
set part [$block findInst u_part3]
if {$part eq "NULL"} {
  error "no partition u_part3 in $database"
}
lassign [$part getLocation] x y
$part setPlacementStatus PLACED
$part setLocation [expr {$x + round(1.08 * $dbu)}] $y
$part setPlacementStatus FIRM

save_fault_db
