source tests/cases/fault_db.tcl
set database build/lane_part/final.odb
set block [open_fault_db $database]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# The west link's ready output is moved onto the south edge at x = 20 um,
# with the south pins' layer and size.
set bterm [$block findBTerm west_in_ready]
if {$bterm eq "NULL"} {
  error "no port west_in_ready in $database"
}
set bpin [lindex [$bterm getBPins] 0]
foreach box [$bpin getBoxes] {
  odb::dbBox_destroy $box
}
set x [expr {round(20.0 * $dbu)}]
odb::dbBox_create $bpin [$tech findLayer M5] $x 0 [expr {$x + 24}] 84

save_fault_db
