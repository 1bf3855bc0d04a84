# Picture of the exclusion revision's new cells, highlighted over the centre region

read_lef $env(TECH_LEF)
foreach lef $env(LEF_FILES) { read_lef $lef }
read_def $env(DEF_FILE)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set block [ord::get_db_block]
set found 0
foreach inst [$block getInsts] {
  if {[string match eco* [$inst getName]] || [string match u_exclusion* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr found
  }
}
if {!$found} { error "no new cell of the revision in $env(DEF_FILE)" }
save_image -area {300 100 480 240} -resolution 0.08 $env(IMAGE_FILE)
exit
