# Layout picture

set results $::env(FLOW_RESULTS)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "5_place"}]
set image [expr {[info exists ::env(IMAGE_NAME)] ? $::env(IMAGE_NAME) : "place"}]
read_db $results/$stage.odb
set block [ord::get_db_block]

# Show cells and macros without the grid, taps and end caps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Save the whole die at 0.1 um a pixel, so that cells are drawn; an offscreen
# window needs the area given
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution 0.1 [file normalize $results/reports/$image.png]
puts "image: wrote $results/reports/$image.png"
exit
