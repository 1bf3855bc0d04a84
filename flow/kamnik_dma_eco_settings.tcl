# Bank-group exclusion revision: settings of the ECO on the base's routed top

# The new registers, whose fan-in cones come from the patched netlist
set eco_register_pattern {u_exclusion.*}

# The group enables that the exclusion bits mask, and the leaf whose clock the new registers share
set eco_enable_pattern {^u_config\.cfg_group_enable\\?\[(\d)\\?\]}
set eco_register_group {^u_exclusion\.excluded\\?\[(\d)\\?\]}
set eco_clock_sinks {u_engine.u_scheduler.*}

# New cells start at the mean place of the pins that they connect to and are then legalized, in
# reach of this many um, with the rest of the layout locked.
set eco_max_displacement 20

# Repair only where a path of the change misses these margins, in ps
set eco_hold_margin 8
set eco_setup_margin 10

# Cells of the mask
set eco_inverter INVx1_ASAP7_75t_L
set eco_or OR2x2_ASAP7_75t_L

# Buffer between each tapped base net and the new gates
set eco_tap_buffer BUFx4_ASAP7_75t_L
