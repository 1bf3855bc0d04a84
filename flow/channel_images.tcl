# Pictures of the routed partition from its DEF: the whole layout, and the cells with the clock tree

read_lef $env(TECH_LEF)
foreach lef $env(LEF_FILES) { read_lef $lef }
read_def $env(DEF_FILE)

set prefix $env(IMAGE_PREFIX)
set die [ord::get_die_area]

# Cells and signal wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $die -resolution 0.08 ${prefix}.png

# Cells and the clock nets alone
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
save_image -area $die -resolution 0.08 ${prefix}_clock.png

exit
