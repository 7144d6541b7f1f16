# Macros and their blockages as in the base floorplan

# read_def has placed every macro as FIXED with its halo. They become FIRM as
# in the base, and the macro placer that follows finds nothing to move.
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isFixed] || [$inst getHalo] eq "NULL"} {
    utl::error FLW 983 "macro [$inst getName] is [$inst getPlacementStatus] and has no halo, so the base floorplan was not read"
  }
  $inst setPlacementStatus FIRM
  incr macros
}
if {$macros != 16} {
  utl::error FLW 984 "expected 16 macros from the base floorplan, found $macros"
}

# soft blockages along the pin edges, from the base database
set base [odb::dbDatabase_create]
odb::read_db $base $::env(BASE_FLOORPLAN_ODB)
set copied 0
foreach source [[[$base getChip] getBlock] getBlockages] {
  set box [$source getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$source isSoft]} {
    $blockage setSoft
  }
  $blockage setMaxDensity [$source getMaxDensity]
  incr copied
}
odb::dbDatabase_destroy $base
utl::info FLW 985 "$macros macros kept at the base placement, $copied blockages copied"
