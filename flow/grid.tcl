# Power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top to land on

source [file join [file dirname [info script]] check_stage.tcl]
source [file join [file dirname [info script]] open.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
  -pitch [dict get $strap_m6 pitch] -offset [dict get $strap_m6 offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Staging SRAMs
# Their supply pins are M4 bars across the whole macro, which the M5 straps above cross.
define_pdn_grid -name staging_ram -voltage_domains CORE -macro -cells $staging_ram_master \
  -orient {R0 MY} -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid staging_ram -layers {M4 M5}

pdngen

# Every supply pin must be on its net, and every supply net, the SRAMs' pins included, must hang together.
check_supplies
check_grid

source [file join [file dirname [info script]] save.tcl]
