source flow/common/setup.tcl

read_verilog $build/synth.v
link_design $level
read_sdc $build/synth.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

# CORE SIZE
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} { break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]

# Taps are counted with the cells, so the size is found in two rounds.
set tap_area 0.0
for {set round 0} {$round < 2} {incr round} {
  set core_area [expr {(($cell_area + $scan_growth) * $repair_growth + $tap_area + $macro_area) / ($core_utilization / 100.0)}]
  set core_width [expr {sqrt($core_area / $core_aspect)}]
  set core_height [expr {$core_area / $core_width}]
  set rows [expr {int(ceil($core_height / $row_height))}]
  set taps_per_row [expr {2 + int(ceil($core_width / (2 * $tap_distance)))}]
  set tap_area [expr {$rows * $taps_per_row * [master_area $tap_master]}]
}
set sites [expr {int(ceil($core_width / $site_width))}]
puts [format "FLOORPLAN sized core %d rows of %d sites" $rows $sites]

# The outline is frozen: the netlist's size is still reported, but the rows
# and sites of the frozen outline are used.
if {[info exists frozen_rows]} {
  set rows $frozen_rows
  set sites $frozen_sites
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "FLOORPLAN cells %.1f um2, scan growth %.1f um2, allowance x%.2f, taps %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $repair_growth $tap_area $macro_area]
puts [format "FLOORPLAN core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um" \
  $core_width $core_height $rows $sites $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM COLUMNS
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]

set srams [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $sram_master"] {get_full_name $cell}]]
if {[llength $srams] != 4} {
  error "expected four $sram_master instances, found [llength $srams]"
}
set sram_master_db [$db findMaster $sram_master]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
lassign $sram_halo halo_x halo_y

# Banks 0 and 1 stand west, mirrored so that their pins face the lanes.
set columns [list \
  [list [lrange $srams 0 1] $core_lx MY] \
  [list [lrange $srams 2 3] [expr {$core_ux - $sram_width}] R0]]
set column_bottom $core_uy
foreach column $columns {
  lassign $column members x orient
  set y [expr {$core_ly + floor(($core_uy - $core_ly - $sram_height) / $row_height) * $row_height}]
  foreach name $members {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set column_bottom [expr {min($column_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
    set y [expr {$y - ceil($sram_height / $row_height) * $row_height}]
  }
}

tapcell -distance $tap_distance \
  -tapcell_master [$tap_master getName] \
  -endcap_master [$tap_master getName] \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
set pin_top [expr {$column_bottom - $halo_y}]
set_io_pin_constraint -pin_names [get_ports {west_*}] -region left:$core_ly-$pin_top
set_io_pin_constraint -pin_names [get_ports {east_*}] -region right:$core_ly-$pin_top

# South pins are spread along the edge in proportion to each group's width.
set pin_count 0
foreach group $south_pin_groups {
  set ports [get_ports $group]
  lappend south_ports $ports
  incr pin_count [llength $ports]
}
set start $core_lx
foreach ports $south_ports {
  set end [expr {$start + $core_width * [llength $ports] / double($pin_count)}]
  set_io_pin_constraint -pin_names $ports -region bottom:[format %.3f-%.3f $start $end]
  set start $end
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $core_margin

report_design_area
save_checkpoint 1_floorplan
