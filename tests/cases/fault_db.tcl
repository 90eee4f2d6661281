proc open_fault_db {database} {
  set ::fault_db $database
  set ::fault_db_time [file mtime $database]
  read_db $database
  return [ord::get_db_block]
}

# The damaged database is written beside the original and renamed over it, so
# that a linked copy of the build is never written through. The old time stamp
# is kept, so that make rebuilds nothing from it.
proc save_fault_db {} {
  write_db $::fault_db.fault
  file rename -force $::fault_db.fault $::fault_db
  file mtime $::fault_db $::fault_db_time
}
