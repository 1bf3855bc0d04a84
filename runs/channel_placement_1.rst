Partition, first placement
==========================

The first run of the partition flow took ``kamnik_channel`` from the RTL of that time
through synthesis, floorplan, SRAM and pin placement, power grid, scan replacement,
global and detailed placement (``make channel-timing channel-check``). Nothing was routed.
Timing is the placed estimate at SS with ideal clocks, 5% derates (10% on the SRAMs) and
40 ps of setup uncertainty, from ``flow/report_timing.tcl``.

The RTL's clock gate wrapper then instantiated the RVT cell ``ICGx1_ASAP7_75t_R``.
The flow reads only the LVT and SLVT libraries, so synthesis stopped with an unknown
cell. This run used a copy of the wrapper with ``ICGx1_ASAP7_75t_L`` outside the
repository, and the wrapper was changed to that cell in the next commit.

Results
-------

=================================  ==========================================
figure                             value
=================================  ==========================================
cells after synthesis              16,793 (4,581 registers), area 8,742.9 um2
cells after placement              21,671 (2,429 taps, 2,140 buffers)
SLVT share                         28 cells, 0.1%
core                               134.082 x 134.190 um (die 136.242 x 136.350)
utilization                        52.8% (cells 3,282.9 um2, SRAMs 6,224.4 um2)
scan chains                        2,290 and 2,291 flip-flops
worst setup slack (SS, placed)     +105.2 ps
total negative slack               0 ps, no failing endpoint
global placement overflow          0.099
=================================  ==========================================

The worst paths are the credit events, which have 210 ps left after their 1000 ps
output budget::

   105.2    2  u_events.evt_row_done[0]$_SDFF_PP0_/QN -> evt_row_done[0]

Between registers the worst are the write data select into the encoder and the
write-latency compare that feeds the drain events::

   178.6   13  u_write.data_select[1]$_SDFF_PP0_/QN -> u_write.dram_wdata[268]$_DFF_P_/D
   191.0   24  u_command.write_latency[2]$_DFF_P_/QN -> u_events.evt_drain_ready[1]$_SDFF_PP0_/D

The decoder's and encoder's registers settled along the south edge (mean y 29 um and
24 um) and the stream registers along the north (102 to 109 um), so no region guide or
blockage was added.

Run time and memory
-------------------

On 8 threads the whole flow took 16 s. Global placement, with the scan stitch, was the
longest stage (7.2 s, 406 MB peak); synthesis took 1.9 s and 278 MB.

Checks
------

``scripts/check_floorplan.py`` passed on ``build/channel/8_placed.def``. It failed, as it
should, on three damaged copies of that DEF: ``dram_rdata[0]`` moved to the north edge,
the south-west SRAM turned to R0, and one scan input cut from its net.

``signoff run signoff/kamnik_channel.toml --early build/channel/8_placed.def`` gave
SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc passing. Its
first try on a scratch netlist failed sdc on every port, because the partition's
configuration had no ``[[timing.port]]`` entries, and constrained on the scan ports,
which had false paths in functional mode instead of delays. The configuration now states
the partition's budgets, and the scan ports carry the west-edge budget in both modes.

Not checked
-----------

Hold, the shift mode's timing, clock tree, routing, equivalence and the static drop are
for later stages. The input and output hold budgets are 0 ps at the pin, which leaves the
65 ps of cross-level skew to the flat timing of the whole block.
