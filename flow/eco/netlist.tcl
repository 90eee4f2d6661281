# NETLIST READER
# Reads a flat gate-level netlist as synthesis writes it (one module, one
# instance a statement, named pin connections, buses of macros as
# concatenations) into the arrays of a namespace. Pin directions come from the
# masters in the database, so the libraries must be loaded.

namespace eval netlist {}

# A Verilog name without its escape; a bus bit keeps its index.
proc netlist::plain {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return $name
}

# Splits a connection into its bits, most significant first.
proc netlist::bits {text} {
  set text [string trim $text]
  if {$text eq ""} {
    return {}
  }
  if {[string index $text 0] eq "\{"} {
    set inner [string trim [string range $text 1 end-1]]
    return [lmap part [split $inner ,] {plain $part}]
  }
  return [list [plain $text]]
}

# netlist::read NAME FILE fills netlist::NAME_cell(inst) master,
# NAME_pins(inst) {pin net ..}, NAME_driver(net) {inst pin},
# NAME_loads(net) {{inst pin} ..}, NAME_ports(net) direction.
proc netlist::read {tag file} {
  variable ${tag}_cell
  variable ${tag}_pins
  variable ${tag}_driver
  variable ${tag}_loads
  variable ${tag}_ports
  array unset ${tag}_cell
  array unset ${tag}_pins
  array unset ${tag}_driver
  array unset ${tag}_loads
  array unset ${tag}_ports
  set db [ord::get_db]

  set channel [open $file]
  set text [::read $channel]
  close $channel
  # Comments out, then one statement at a time.
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  set body [string range $text [string first ";" $text]+1 end]

  set directions {}
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || $statement eq "endmodule"} {
      continue
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> dir msb lsb name]} {
      if {$msb eq ""} {
        set ${tag}_ports($name) $dir
      } else {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set i $msb} {1} {incr i $step} {
          set ${tag}_ports($name\[$i\]) $dir
          if {$i == $lsb} break
        }
      }
      continue
    }
    if {[regexp {^wire\M} $statement] || [regexp {^assign\M} $statement]} {
      if {[regexp {^assign\M} $statement]} {
        error "netlist $file: assign statements are not read: $statement"
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master inst connections]} {
      error "netlist $file: cannot read '[string range $statement 0 120]'"
    }
    set inst [plain $inst]
    set ${tag}_cell($inst) $master
    if {![dict exists $directions $master]} {
      set dbmaster [$db findMaster $master]
      if {$dbmaster eq "NULL"} {
        error "netlist $file: master $master is not in the libraries"
      }
      set terms {}
      foreach mterm [$dbmaster getMTerms] {
        dict set terms [$mterm getName] [$mterm getIoType]
      }
      dict set directions $master $terms
    }
    set terms [dict get $directions $master]
    set pins {}
    foreach {-> pin value} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\{[^\}]*\}|[^()])*?)\s*\)} $connections] {
      set nets [bits $value]
      if {[llength $nets] == 1 && [dict exists $terms $pin]} {
        set pinbits [list $pin]
      } else {
        set pinbits {}
        for {set i [expr {[llength $nets] - 1}]} {$i >= 0} {incr i -1} {
          lappend pinbits "$pin\[$i\]"
        }
      }
      foreach bit $pinbits net $nets {
        if {![dict exists $terms $bit]} {
          error "netlist $file: $master has no pin $bit"
        }
        lappend pins $bit $net
        if {[dict get $terms $bit] eq "OUTPUT"} {
          set ${tag}_driver($net) [list $inst $bit]
        } else {
          lappend ${tag}_loads($net) [list $inst $bit]
        }
      }
    }
    set ${tag}_pins($inst) $pins
  }
}

# The logic function of a standard cell: its name without drive and flavor.
# Only for reports.
proc netlist::function {master} {
  regsub {x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

proc netlist::is_register {master} {
  return [regexp {^(DFF|SDF)} $master]
}

# Cells whose outputs end a cone: registers, clock gates, macros, ties.
proc netlist::is_boundary {master} {
  return [expr {[is_register $master] || [regexp {^(ICG|TIE|fakeram)} $master]}]
}

# The net on a pin of an instance, or "" if it is open.
proc netlist::pin_net {tag inst pin} {
  variable ${tag}_pins
  foreach {name net} [set ${tag}_pins($inst)] {
    if {$name eq $pin} {
      return $net
    }
  }
  return ""
}
