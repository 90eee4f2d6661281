source tests/cases/fault_db.tcl
set database build/sarangi_top/final.odb
set block [open_fault_db $database]

# The first two ingress data bits exchange their pin shapes, so that bit 1
# stands west of bit 0.
proc take_shapes {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name in $::database"
  }
  set bpin [lindex [$bterm getBPins] 0]
  set shapes {}
  foreach box [$bpin getBoxes] {
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
  }
  return [list $bpin $shapes]
}

lassign [take_shapes {in_data[0]}] first_pin first_shapes
lassign [take_shapes {in_data[1]}] second_pin second_shapes
foreach shape $second_shapes {
  odb::dbBox_create $first_pin {*}$shape
}
foreach shape $first_shapes {
  odb::dbBox_create $second_pin {*}$shape
}

save_fault_db
