# ============================================================================
# layout_image.tcl  Picture of a placed or routed database
# ============================================================================

read_db $::env(LAYOUT_ODB)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution 1.5 $::env(LAYOUT_IMAGE)

# Placement density over the same view
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -resolution 1.5 [file rootname $::env(LAYOUT_IMAGE)]_density.png
exit
