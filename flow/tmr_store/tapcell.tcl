# Rows around the partitions, none in the plain channels, then taps

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# A channel row would get taps, and the channels must stay free of cells
set block [ord::get_db_block]
set removed 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
        [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
utl::info FLW 821 "Removed $removed row segments from the partition channels"

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
