# Layout settings of the pseudo-channel partition, 1 GHz grade: the base's, then what differs
# (doc/grade_1ghz.rst). The scripts and the outline are the base's.

source flow/kamnik_channel_settings.tcl

# Floorplan
# The base's core, 2,486 sites by 498 rows (134.244 x 134.460 um): synthesized at 1.0 ns the netlist
# is 21.5 um2 larger, which would widen the core by three sites.
set fixed_core {2486 498}

# Pins
# Release 1.0's pins, so that the top's pins, which stand under the partition's, are release 1.0's too
set fixed_pins flow/kamnik_channel_pins.txt

# Scan
# Sign-off read 329 ps of slew at the SE pins of nine clock gates under one leaf of the test_mode
# tree (24 loads from a BUFx4), over their 320 ps limit; 16 loads a buffer leave room.
set scan_enable_fanout 16
# With the base's pins the placer put two leaf buffers of the test_mode tree by the west edge, up to
# 85 um from their loads, and the clock gates of the operand backing store saw 386 ps at SE. A
# BUFx12f drives such a leaf within the limit.
set scan_enable_buffer BUFx12f_ASAP7_75t_L

# Timing repair
# The router's extraction reads the DRAM inputs' hold at FF a few ps better than sign-off's: at the
# base's 3 ps, the first grade route held 3.1 ps by its own figure and 0.0 ps by the final timing
# stage (dram_rdata[34] into u_read.rdata_word[34]).
set route_hold_margin 8

