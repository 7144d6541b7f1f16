# Picture of the placed top, supplies and signal wiring hidden

read_db $::env(RESULTS_DIR)/3_place.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

save_image -resolution 0.25 $::env(REPORTS_DIR)/tmr_store_placed.png
