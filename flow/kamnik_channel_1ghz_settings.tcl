# Layout settings of the pseudo-channel partition, 1 GHz grade: the base's, then what differs
# (doc/grade_1ghz.rst). The scripts and the outline are the base's.

source flow/kamnik_channel_settings.tcl

# Timing repair
# The router's extraction reads the DRAM inputs' hold at FF a few ps better than sign-off's: at the
# base's 3 ps, the first grade route held 3.1 ps by its own figure and 0.0 ps by the final timing
# stage (dram_rdata[34] into u_read.rdata_word[34]).
set route_hold_margin 8
