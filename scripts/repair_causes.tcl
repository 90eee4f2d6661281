# The repair is judged at SS alone, in one session of one corner.
set ::env(CORNER) slow
unset -nocomplain ::env(CORNERS)
if {![info exists ::env(NUM_THREADS)]} {
  set ::env(NUM_THREADS) 4
}
source flow/common/setup.tcl
set stage $::env(REPAIR_STAGE)

proc fail {message} {
  puts "REPAIR ERROR $message"
  exit 2
}

# DATABASE
set database $build/$stage.odb
if {![file readable $database]} {
  fail "missing $database"
}
set sdc $build/synth.sdc
if {![file readable $sdc]} {
  fail "missing $sdc"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail "$database holds no design $level"
}
set clock_tree_built [expr {[scan $stage %d] >= 7 || $stage eq "final"}]
read_sdc $sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set microns [$block getDbUnitsPerMicron]

# THRESHOLDS
set long_wire 100.0          ;# um of half perimeter, a quarter of the top's strip
set high_fanout 16           ;# sinks of the unbuffered net
set weak_drives {xp33 xp5 xp67 x1}
set spare_slack 50.0         ;# ps at SS

# PATH CLASSES
# Tags come from ports, partition pins and the hierarchy in register and macro
# names, first match winning. Synthesis flattens the logic between registers
# into unnamed gates, so a gate takes the tags of the registers, ports and pins
# that it reaches. A named cell outside these tables stops the script.
if {$level eq "sarangi_top"} {
  set port_tags {scan_* scan in_* ingress out_* egress ahb_* register irq register *_rst_n reset}
  set pin_tags {scan_* scan ctx_* context su_* shared * partition}
  set cell_tags {
    u_ingress.* ingress u_egress.* egress u_sequencer.* context u_pool.* shared
    u_ahb.* register u_regs.* register {g_part\[*\].u_station.*} station
    u_core_reset.* reset u_fab_reset.* reset block_rst_n* reset ahb_rst_n* reset
  }
  set class_labels {
    context   "context broadcast"
    shared    "shared-unit requests and responses"
    ingress   "ingress strip"
    egress    "egress strip"
    register  "register port"
    partition "partition pins"
    reset     "resets"
    enable    "clock-gate enables"
    station   "partition stations"
    scan      "scan"
    other     "other internal logic"
  }
} else {
  set port_tags {scan_* scan sin_* stream_in sout_* stream_out ctx_* context su_* shared
                 west_* links east_* links rst_n reset part_id* context}
  set pin_tags {}
  set cell_tags {
    u_control.* context u_ingress.* stream_in u_egress.* stream_out u_send.* links
    u_receive.* links {g_lane\[*\].*} lanes {g_bank\[*\].u_sram*} bank u_arbiter.* bank
    rsp_* shared su_credit_q* shared
  }
  set class_labels {
    context    "context and control"
    shared     "shared-unit requests and responses"
    stream_in  "stream in"
    stream_out "stream out"
    links      "neighbour links"
    bank       "banks and arbiter"
    reset      "resets"
    enable     "clock-gate enables"
    lanes      "lanes"
    scan       "scan"
    other      "other internal logic"
  }
}

proc timer_name {name} {
  return [string map {\\ ""} $name]
}

proc match_tag {rules name what} {
  foreach {pattern tag} $rules {
    if {[string match $pattern $name]} {
      return $tag
    }
  }
  fail "no path class for $what $name"
}

proc cell_tag {inst} {
  set name [timer_name [$inst getName]]
  foreach {pattern tag} $::cell_tags {
    if {[string match $pattern $name]} {
      return $tag
    }
  }
  if {[string first . $name] < 0} {
    return other
  }
  fail "no path class for cell $name"
}

proc port_tag {bterm} {
  return [match_tag $::port_tags [$bterm getName] port]
}

# Tag of a load that ends a timing path, or empty for a gate that passes it on.
proc load_tag {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getName] in $::block_masters} {
    return [match_tag $::pin_tags $pin "partition pin"]
  }
  if {[$master isBlock]} {
    return [cell_tag $inst]
  }
  if {[$master isSequential]} {
    if {$pin in {SI SE}} {
      return scan
    }
    if {[string match ICG* [$master getName]]} {
      return enable
    }
    return [cell_tag $inst]
  }
  return ""
}

# Tag of a driver that starts a timing path, or empty for a gate.
proc driver_tag {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] in $::block_masters} {
    return [match_tag $::pin_tags [[$iterm getMTerm] getName] "partition pin"]
  }
  if {[$master isBlock] || [$master isSequential]} {
    return [cell_tag $inst]
  }
  return ""
}

# Combinational logic has no loops, so both searches are exact with one
# cache entry a net. A net met again on its own search adds nothing.
proc forward_tags {net} {
  set key [$net getName]
  if {[dict exists $::forward_cache $key]} {
    return [dict get $::forward_cache $key]
  }
  dict set ::forward_cache $key {}
  set tags {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend tags [port_tag $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set tag [load_tag $iterm]
    if {$tag ne ""} {
      lappend tags $tag
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tags {*}[forward_tags [$output getNet]]
      }
    }
  }
  set tags [lsort -unique $tags]
  dict set ::forward_cache $key $tags
  return $tags
}
set forward_cache {}

proc backward_tags {net} {
  set key [$net getName]
  if {[dict exists $::backward_cache $key]} {
    return [dict get $::backward_cache $key]
  }
  dict set ::backward_cache $key {}
  set tags {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend tags [port_tag $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set tag [driver_tag $iterm]
    if {$tag ne ""} {
      lappend tags $tag
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend tags {*}[backward_tags [$input getNet]]
      }
    }
  }
  set tags [lsort -unique $tags]
  dict set ::backward_cache $key $tags
  return $tags
}
set backward_cache {}

# NET TREES
# A tree is the net as synthesis left it: from its driver through every
# buffer and inverter that the layout put in (repair, hold and port buffers)
# to the loads beyond them. Gates that the repair remapped drive trees of
# their own.
proc is_repair {inst} {
  return [regexp {^(rebuffer|remap)\d+$} [$inst getName]]
}

proc in_tree {inst} {
  return [expr {[regexp {^(rebuffer|load_slew|max_length|max_cap|wire|hold|input|output)\d+$} [$inst getName]]
                && [regexp {^(CK)?(BUF|INV)|^HB} [[$inst getMaster] getName]]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Root of a tree: an input port or the output pin of a cell outside it.
proc tree_root {inst} {
  while {[in_tree $inst]} {
    set input [input_of $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      fail "[$inst getName] has no input net"
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm $net]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      fail "net [$net getName] before [$inst getName] has no driver"
    }
    set inst [$driver getInst]
  }
  set output [output_of $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fail "[$inst getName] drives no net"
  }
  return [list pin $output [$output getNet]]
}

proc tree_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[in_tree $inst]} {
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[tree_loads [$output getNet]]
      }
      continue
    }
    lappend loads [list pin $iterm]
  }
  return $loads
}

proc location {kind object} {
  if {$kind eq "port"} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [[$object getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc timer_pin {kind object} {
  if {$kind eq "port"} {
    return [list port [$object getName]]
  }
  return [list pin [timer_name "[[$object getInst] getName]/[[$object getMTerm] getName]"]]
}

proc drive_of {kind object} {
  if {$kind eq "port"} {
    return port
  }
  set master [[$object getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] in $::block_masters ? "partition" : "macro"}]
  }
  if {[regexp {x(p?\d+)[a-z]*_ASAP7} [$master getName] -> size]} {
    return x$size
  }
  return [$master getName]
}

# Class of a tree: scan or clock-gate enables where every load is one, the
# root's class where the root starts from one class alone, else the first
# class of the table among the tags of the root and of the loads. Stations
# and lanes pass paths on, so the other end names them.
proc tree_class {root_tags load_tags} {
  set loads [lsort -unique $load_tags]
  set roots [lsort -unique $root_tags]
  if {$loads eq "scan" || $roots eq "scan"} {
    return scan
  }
  if {$loads eq "enable" || $loads eq {enable scan}} {
    return enable
  }
  set roots [lsearch -all -inline -not -exact $roots scan]
  if {[llength $roots] == 1 && $roots ni {station lanes other}} {
    return $roots
  }
  set tags [lsort -unique [concat $root_tags $loads]]
  foreach {class label} $::class_labels {
    if {$class ni {scan enable} && $class in $tags} {
      return $class
    }
  }
  return ""
}

proc slack_of {pin} {
  lassign $pin kind name
  set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
  if {$object eq ""} {
    fail "timer has no $kind $name"
  }
  set slack [get_property $object slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return INF
  }
  return $slack
}

proc min_slack {slacks} {
  set worst INF
  foreach slack $slacks {
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set repair_cells [lsort -dictionary [lmap inst [$block getInsts] {expr {[is_repair $inst] ? [$inst getName] : [continue]}}]]
set rebuffer_cells [lmap name $repair_cells {expr {[string match rebuffer* $name] ? $name : [continue]}}]
puts "REPAIR $level $stage: [llength $repair_cells] repair cells, [llength $rebuffer_cells] rebuffer, [expr {[llength $repair_cells] - [llength $rebuffer_cells]}] remap"

set trees {}
set cells {}
foreach name $repair_cells {
  set inst [$block findInst $name]
  lassign [tree_root $inst] root_kind root net
  set key [$net getName]
  if {![dict exists $trees $key]} {
    set loads [tree_loads $net]
    if {![llength $loads]} {
      fail "tree of $name ([$net getName]) has no load"
    }
    lassign [location $root_kind $root] x y
    set xs [list $x]
    set ys [list $y]
    set load_tags {}
    set pins {}
    foreach load $loads {
      lassign $load kind object
      lassign [location $kind $object] x y
      lappend xs $x
      lappend ys $y
      lappend pins [timer_pin $kind $object]
      if {$kind eq "port"} {
        lappend load_tags [port_tag $object]
      } else {
        set tag [load_tag $object]
        if {$tag eq ""} {
          set output [output_of [$object getInst]]
          set tag [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? {} : [forward_tags [$output getNet]]}]
        }
        lappend load_tags {*}$tag
      }
    }
    if {$root_kind eq "port"} {
      set root_tags [list [port_tag $root]]
    } else {
      set root_tags [driver_tag $root]
      if {$root_tags eq ""} {
        set root_tags {}
        foreach input [[$root getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend root_tags {*}[backward_tags [$input getNet]]
          }
        }
      }
    }
    set class [tree_class $root_tags $load_tags]
    if {$class eq ""} {
      fail "no path class for $name: root tags {$root_tags}, load tags {[lsort -unique $load_tags]}"
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set hpwl [expr {($width + $height) / double($microns)}]
    dict set trees $key [dict create tags "[join [lsort -unique $root_tags] +] > [join [lsort -unique $load_tags] +]" class $class fanout [llength $loads] hpwl $hpwl \
      drive [drive_of $root_kind $root] root [timer_pin $root_kind $root] pins $pins]
  }
  dict set cells $name [dict create tree $key slack [slack_of [list pin [timer_name "$name/[[[output_of $inst] getMTerm] getName]"]]]]
}

# CAUSES
# A cell whose path is untimed or has slack to spare is counted so whatever
# its net, the others by the first of long wire, high fanout and weak driver.
proc structure {tree} {
  if {[dict get $tree hpwl] > $::long_wire} {
    return wire
  }
  if {[dict get $tree fanout] > $::high_fanout} {
    return fanout
  }
  if {[dict get $tree drive] in $::weak_drives} {
    return weak
  }
  return none
}

set causes {untimed spare wire fanout weak none}
set cause_heads {untimed "spare>50ps" "wire>100um" "fanout>16" "weak<=x1" none}
set table {}
set structures {}
set summary {}
foreach {name cell} $cells {
  set tree [dict get $trees [dict get $cell tree]]
  set class [dict get $tree class]
  set slack [dict get $cell slack]
  set shape [structure $tree]
  if {$slack eq "INF"} {
    set cause untimed
  } elseif {$slack > $spare_slack} {
    set cause spare
  } else {
    set cause $shape
  }
  dict set table $class $cause [expr {[dict exists $table $class $cause] ? [dict get $table $class $cause] + 1 : 1}]
  dict set structures $class $shape [expr {[dict exists $structures $class $shape] ? [dict get $structures $class $shape] + 1 : 1}]
  dict lappend summary $class [list [dict get $cell tree] $slack [dict get $tree hpwl] [dict get $tree fanout]]
}

proc count {table class key} {
  return [expr {[dict exists $table $class $key] ? [dict get $table $class $key] : 0}]
}

proc print_causes {title table} {
  puts [format "REPAIR %-36s %8s %11s %11s %10s %9s %6s %6s" $title {*}$::cause_heads total]
  set totals {}
  foreach {class label} $::class_labels {
    if {![dict exists $table $class]} {
      continue
    }
    set row [lmap cause $::causes {count $table $class $cause}]
    puts [format "REPAIR %-36s %8d %11d %11d %10d %9d %6d %6d" $label {*}$row [tcl::mathop::+ {*}$row]]
    foreach cause $::causes value $row {
      dict incr totals $cause $value
    }
  }
  set row [lmap cause $::causes {expr {[dict exists $totals $cause] ? [dict get $totals $cause] : 0}}]
  puts [format "REPAIR %-36s %8d %11d %11d %10d %9d %6d %6d" total {*}$row [tcl::mathop::+ {*}$row]]
}

puts "REPAIR cells by path class and cause (slack through the cell at SS, placement parasitics)"
print_causes "class" $table
puts "REPAIR cells by path class and the shape of their unbuffered net, whatever the slack"
print_causes "class" $structures

puts [format "REPAIR %-36s %6s %6s %11s %10s %10s" "class" cells trees "worst ps" "max um" "max sinks"]
foreach {class label} $class_labels {
  if {![dict exists $summary $class]} {
    continue
  }
  set rows [dict get $summary $class]
  set keys [lsort -unique [lmap row $rows {lindex $row 0}]]
  set worst [min_slack [lmap row $rows {lindex $row 1}]]
  puts [format "REPAIR %-36s %6d %6d %11s %10.1f %10d" $label [llength $rows] [llength $keys] \
    [expr {$worst eq "INF" ? "untimed" : [format %.1f $worst]}] \
    [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]] [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]]
}

# Root and load tags behind each class, the most frequent first.
set pairs {}
foreach {key tree} $trees {
  dict incr pairs "[dict get $tree class]|[dict get $tree tags]"
}
puts [format "REPAIR %-36s %-44s %6s" class "root tags > load tags" trees]
foreach {pair number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pairs] 0 39] {
  lassign [split $pair |] class tags
  puts [format "REPAIR %-36s %-44s %6d" [dict get $class_labels $class] $tags $number]
}

# REMOVAL
# Every rebuffer cell is taken out at once and the design timed again. The
# list is never empty here, because remove_buffers without one takes every
# buffer of the design.
proc design_figures {} {
  with_output_to_variable text {report_worst_slack -max -digits 3}
  if {![regexp {worst slack max (\S+)} $text -> worst]} {
    fail "cannot read worst slack from '$text'"
  }
  with_output_to_variable text {report_tns -digits 3}
  if {![regexp {tns max (\S+)} $text -> tns]} {
    fail "cannot read TNS from '$text'"
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set section ""
  set violators {slew {} cap {}}
  foreach line [split $text \n] {
    if {[regexp {^max slew} $line]} {
      set section slew
    } elseif {[regexp {^max capacitance} $line]} {
      set section cap
    } elseif {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      if {$section eq ""} {
        fail "violator outside a section: $line"
      }
      dict lappend violators $section $pin
    } elseif {[regexp {VIOLATED} $line]} {
      fail "cannot read violator line '$line'"
    }
  }
  return [dict create worst $worst tns $tns slew [dict get $violators slew] cap [dict get $violators cap]]
}

# The repair also inserts inverter pairs under the same name, which
# remove_buffers cannot take out, so they stay and are counted apart.
set buffers [lmap name $rebuffer_cells {expr {[string match BUF* [[[$block findInst $name] getMaster] getName]] ? $name : [continue]}}]
set before [design_figures]
if {[llength $buffers]} {
  remove_buffers {*}$buffers
  estimate_parasitics -placement
}
set left [lmap name $buffers {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
set after [design_figures]

puts "REPAIR removal of [llength $buffers] rebuffer buffers, [llength $left] of them left in place[expr {[llength $left] ? " ([join [lrange $left 0 4] {, }])" : ""}],\
  [expr {[llength $rebuffer_cells] - [llength $buffers]}] rebuffer inverters kept"
puts [format "REPAIR %-22s %12s %12s %12s %12s" "" "WNS ps" "TNS ps" "slew viol." "cap viol."]
foreach {title figures} [list "with the cells" $before "without them" $after] {
  puts [format "REPAIR %-22s %12.1f %12.1f %12d %12d" $title [dict get $figures worst] [dict get $figures tns] \
    [llength [dict get $figures slew]] [llength [dict get $figures cap]]]
}

# What each rebuffer cell's tree needs once all of them are gone: setup
# (a negative slack at any load), an electrical limit (a load or the root
# among the violators), both, or neither.
set violators [lsort -unique [concat [dict get $after slew] [dict get $after cap]]]
set needs {}
set tree_need {}
foreach name $buffers {
  if {$name in $left} {
    continue
  }
  set key [dict get $cells $name tree]
  if {![dict exists $tree_need $key]} {
    set tree [dict get $trees $key]
    set pins [concat [list [dict get $tree root]] [dict get $tree pins]]
    set worst [min_slack [lmap pin [dict get $tree pins] {slack_of $pin}]]
    set timing [expr {$worst ne "INF" && $worst < 0}]
    set electrical 0
    foreach pin $pins {
      if {[lindex $pin 1] in $violators} {
        set electrical 1
        break
      }
    }
    dict set tree_need $key [lindex {neither timing electrical both} [expr {$timing + 2 * $electrical}]]
  }
  set class [dict get $trees $key class]
  set need [dict get $tree_need $key]
  dict set needs $class $need [expr {[dict exists $needs $class $need] ? [dict get $needs $class $need] + 1 : 1}]
}

puts "REPAIR removed buffers by what their tree needs without them"
puts [format "REPAIR %-36s %8s %11s %8s %8s" class setup electrical both neither]
foreach {class label} $class_labels {
  if {![dict exists $needs $class]} {
    continue
  }
  puts [format "REPAIR %-36s %8d %11d %8d %8d" $label {*}[lmap need {timing electrical both neither} {count $needs $class $need}]]
}
