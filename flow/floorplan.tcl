source $::env(RIM_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# KEEP-OUT
# The north-east corner belongs to the SoC's process and thermal monitor: no cells and no
# routing on M1-M4, rails included.
lassign [lmap value $plan_keepout { expr {round($value * $dbu)} }] keep_x0 keep_y0 keep_x1 keep_y1
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box xMax] <= $keep_x0} continue
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keep_x0 - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
  }
}

# SCAN
source [file dirname [info script]]/scan_swap.tcl
