source flow/common/setup.tcl
open_checkpoint 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# Every DFFHQN takes its scan twin of the same drive and threshold. The
# reset synchronizers keep their flops, because they stay out of the chains.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $reset_sync_cells {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach term {CLK D QN} {
    if {[dict get $nets $term] ne "NULL"} {
      [$scan findITerm $term] connect [dict get $nets $term]
    }
  }
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  if {$region ne "NULL"} {
    $region addInst $scan
  }
  incr swapped
}
puts "SCAN swapped $swapped flip-flops, kept $kept reset synchronizer flip-flops"

global_connect
save_checkpoint 3_scan_swap
