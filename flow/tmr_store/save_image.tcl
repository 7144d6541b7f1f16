# Picture of the placed or the routed top, supplies hidden

# IMAGE_ODB names another routed stage than the flow's 6_final, such as the signed-off 7_vt
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "placed"}]
if {$stage eq "routed"} {
  read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(IMAGE_ODB)] ? $::env(IMAGE_ODB) : "6_final"}].odb
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {$stage eq "routed"} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
}

save_image -resolution 0.5 $::env(REPORTS_DIR)/tmr_store_$stage.png
