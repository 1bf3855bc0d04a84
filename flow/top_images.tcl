# Pictures of a top layout from its DEF: the cells and blockages, the power grid, the signal wires and
# the centre region

read_lef $env(TECH_LEF)
foreach lef $env(LEF_FILES) { read_lef $lef }
read_def $env(DEF_FILE)

set prefix $env(IMAGE_PREFIX)
set die [ord::get_die_area]

# Cells, macros and blockages
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $die -resolution 0.25 ${prefix}_cells.png

# Power grid, all layers
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area $die -resolution 0.25 ${prefix}_grid.png

# Signal wires, all layers
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $die -resolution 0.25 ${prefix}_wires.png

# Centre region and the partitions' inner corners, cells only
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -area {300 100 480 240} -resolution 0.08 ${prefix}_centre.png

exit
