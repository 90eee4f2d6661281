source tests/cases/fault_db.tcl
set database build/sarangi_top/final.odb
set block [open_fault_db $database]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS WEST TO EAST
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_part"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $partitions] < 2} {
  error "fewer than two partitions in $database"
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set east [lindex $partitions end]
set west [lindex $partitions end-1]

# The east partition moves east until the channel west of it is 13 um wide,
# 1 um past the specification's 12 um limit.
set channel_limit 12.0
set gap [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
if {$gap > $channel_limit} {
  error [format "the channel west of %s is %.3f um wide already" [$east getName] $gap]
}
set shift [expr {round(($channel_limit + 1.0 - $gap) * $dbu)}]
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + $shift}] $y
$east setPlacementStatus FIRM
puts [format "%s moved %.3f um east, channel %.3f to %.3f um" [$east getName] \
  [expr {double($shift) / $dbu}] $gap [expr {$gap + double($shift) / $dbu}]]

save_fault_db
