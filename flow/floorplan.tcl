source flow/load.tcl

source $out/2_1_outline.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
flow_hook after_tracks

# keep-out in the south-east corner: no rows, no placement, no routing below M6
if {[info exists ::env(KEEPOUT_UM)] && $::env(KEEPOUT_UM) > 0} {
  set die [$block getDieArea]
  set keep_x [expr {[$die xMax] - [um $::env(KEEPOUT_UM)]}]
  set keep_y [expr {[$die yMin] + [um $::env(KEEPOUT_UM)]}]

  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keep_y || [$box xMax] <= $keep_x} {
      continue
    }
    set site [$row getSite]
    set origin [$row getOrigin]
    set sites [expr {($keep_x - [lindex $origin 0]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }

  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      $keep_x [$die yMin] [$die xMax] $keep_y
  }
  odb::dbBlockage_create $block $keep_x [$die yMin] [$die xMax] $keep_y
}

write_def $out/2_1_floorplan.def
