proc package_value {name} {
  set file [open rtl/common/sarangi_pkg.sv]
  set text [read $file]
  close $file
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
    error "$name is not a plain number in rtl/common/sarangi_pkg.sv"
  }
  return $value
}
