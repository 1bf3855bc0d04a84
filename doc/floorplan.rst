Floorplan, clocking and budgets
===============================

This part of the specification places the block and derives its sizes,
margins and budgets. The scripts in ``flow/`` find every object by query and
take their numbers from here.

Partition
---------

The partition is near square at 52% utilization (cells, taps and macros over
the core) and routes signals and power on M1 to M6.

=========================================  =================
item                                       value
=========================================  =================
staging SRAMs, 4 x 33.25 x 46.80 um        6,224 um2
cells as placed, 26,000 at about 0.14 um2  about 3,700 um2
core at 52%                                about 19,000 um2
core side                                  about 138 um
=========================================  =================

The floorplan script computes the side from the synthesized cell area and the
macros, so the figure follows the netlist. The 52% is therefore a utilization
as floorplanned: the synthesized cells with their scan flops (16,964 cells,
3,026.7 um2), the taps and the four SRAMs over the core. The floorplan stage
of route 8 reads 51.3%, since the side is rounded up to whole rows and sites.
As routed the same core is 54.8% full, because clock tree synthesis and
repair add 6,313 cells and 561 um2 (route 8, ``build/channel/12_final.def``):

=============================================  ======  =========
cells added after the floorplan                cells   area um2
=============================================  ======  =========
hold buffers (1,969 of them on scan inputs)    3,762   279.1
repair buffers (slew, load, timing)            2,154   193.2
clock buffers                                  141     33.7
other logic (sizes, clones, ties)              256     54.7
=============================================  ======  =========

Most of the hold buffers sit on scan paths into SI pins and on data paths
into flop D pins; only two lead to an SRAM pin. The four SRAMs stand in two columns
of two. Their pins are all on the macro's west edge on M4, so a macro may only
be placed R0 or MY. The west column is mirrored (MY) and the east column is R0,
so both face a central column that carries the buffer data paths. A strip of
about 8 um between the west edge and the west column keeps the west pins
reachable. The decoder and encoder lie along the south edge beside the DRAM
pins, and the SIMD stream registers and FIFOs along the north edge.

=========  ======  ================================================================
edge       layer   pins
=========  ======  ================================================================
south      M5      ``dram_*`` (about 610)
north      M5      ``simd_*`` (516)
west       M4, M6  ``clk``, ``rst_n``, ``test_mode``, ``scan_*``, ``cmd_*``, ``cfg_*``,
                   ``evt_*``, ``err_*``, in the northern part of the edge
=========  ======  ================================================================

The grid has followpin rails on M1 and M2, straps on M5 and M6 and power pins
on M6, where the top joins it from above. The M6 straps are 0.576 um wide, in
VSS and VDD pairs every 5.4 um, so that each via stack of the top gets two
rows of cuts more than a minimum strap would give it.

Top
---

The top is about 588 x 292 um (2:1), with two rows of two partition slots.
Distances are from the south-west corner.

::

    north edge: SIMD ports
    +-----------+-----------+-----------+-----------+
    |           |  slot 1   |  centre   |  slot 2   |
    |  west     |  (pc0)    |  logic    |  (pc1)    |
    |  region   |           |           |           |
    |           +-----------+-----------+-----------+  channel, 12 um
    |  host,    |  slot 3   |  TSV      |  slot 4   |
    |  desc,    |  (pc2)    |  keep-out |  (pc3)    |
    |  1500     |           |           |           |
    +-----------+-----------+-----------+-----------+
    south edge: DRAM ports

===============  ========================  ============  ==============================================
region           x (um)                    y (um)        holds
===============  ========================  ============  ==============================================
west region      0 to 190                  0 to 292      ingress, descriptor queue, reset synchronizers,
                                                         clock entry, IEEE 1500 pins
slots 1 and 2    190 to 328, 450 to 588    152 to 290    partitions pc0, pc1
slots 3 and 4    190 to 328, 450 to 588    2 to 140      partitions pc2, pc3
channel          190 to 588                140 to 152    the top's east-west wires, with repeaters
centre logic     328 to 450                152 to 292    job engine, configuration, error collector and
                                                         log, IEEE 1500 wrapper
TSV keep-out     328 to 444                0 to 140      no cells, no M1 to M5 routing
===============  ========================  ============  ==============================================

The keep-out takes 116 x 140 um, 9.5% of the outline, off centre between slots
3 and 4. The power TSVs of the DRAM dies land there, so the top crosses it on
M6 and M7 only. A 6 um strip between the keep-out and slot 4 lets the top
reach slot 4's west pins on M4 and M5. The channel and that strip are the only
plain channels, both at most 12 um wide.

The upper row's DRAM buses reach the south edge over the lower row on M7, and
the lower row's SIMD buses reach the north edge over the upper row. M7 is the
only layer above a partition that the top uses, so every east-west top wire
runs in the channel or the centre region. The issue loop's logic sits at the
south end of the centre region, at the middle of the four partitions, with the
error collector beside it.

Every partition is placed R0, the orientation in which it was hardened, so
its top-side pins face west. In slots 2 and 4 they face the centre column and
the issue loop; in slots 1 and 3 they face the west region, and the loop's
wires run round the partition's north-west or south-west corner and through
the channel. We keep one orientation so that the four copies are the same
layout by translation: each pseudo-channel's DRAM and SIMD buses keep their
bit order along the die edges, which the TSV and bump maps of the die follow,
and the partition's M6 supply pins keep their offset to the top's M8 and M9
pattern, which the grid was laid out for. No layout with slots 1 and 3
mirrored (MY) was tried. The cost is the loop's margin on pc0 and pc2, which
``make loop-wires`` reads from the flat check at SS (route 13, partition route
9, the worst setup path of each side):

=========  =============  ==========  ===========  ===========
partition  side           slack (ps)  data (ps)    top wire um
=========  =============  ==========  ===========  ===========
pc0        command        316.0       797.0        429
pc0        events         273.8       900.3        298
pc1        command        452.5       670.6        343
pc1        events         501.8       674.2        138
pc2        command        325.7       796.6        583
pc2        events         289.6       886.2        282
pc3        command        518.5       612.1        423
pc3        events         432.8       742.8        230
=========  =============  ==========  ===========  ===========

The event row gives the worst of the four event buses (``evt_row_done`` at
every pc on route 13); the top wire is
the routed length of that path's nets in the top. These are the margins that
the exclusion revision has to live with. As specified it puts no gate on the
loop, so it spends none of them.

Every DRAM and SIMD port has a buffer (BUFx4) of its own in the rows between
its die edge and the partitions: 12 rows (3.2 um) on the south edge and 11 on
the north edge, which hold the 2,424 and 2,064 buffers at about a third of
their area. Each buffer stands within 0.25 um of its port. The near row's wire
from the buffer to its partition pin is short and may take hold buffers in the
same rows. The far row's wire crosses the other row on M7 unbuffered, up to
150 um and 46 fF, so the partition's DRAM and SIMD outputs are sized for a
60 fF load and its budgets count that wire (below).

The top routes signals up to M7 and carries power on M8 and M9, dropped to the
partitions' M6 pins and to its own M6 straps. The supply enters at M9 pads that
stand for the microbumps. The via stacks from M6 to M9 keep to two columns of
cuts, since M7 is upright and its shapes may be at most 640 nm wide. Over a
partition these stacks close M7 under every M9 strap, so the router keeps to
the M7 tracks beside the straps there.

The grid above M6 is laid out for the partitions' current, which is most of
the block's:

* M9 runs upright in VSS and VDD pairs, 1.6 um straps 1.0 um apart, every
  25.877 um. A pair straddles the middle of each partition column, where the
  drop analysis feeds the partition's pins, so the stacks there carry the
  current straight down.
* M8 runs across, 2.0 um wide, in the 4.7 um gaps between the M6 strap pairs,
  both in the top and over the partitions. A via stack cannot stand within
  about 1 um of an M8 strap, so M8 at any other pitch takes stacks away: at
  11.8 um, two thirds of the top's crossings and every crossing in the rows
  along the south and north edges had none.
* Below M6 the top's own area has rails on M1 and M2 and M5 straps every
  2.7 um, as in the partition, since the rails are 18 nm wide. Over the
  top's two SRAMs M5 runs every 1.2 um, 0.312 um wide, across their supply
  bars. The port buffers keep out of the outermost row at each die edge,
  whose rail lies beyond the M5 straps' ends.
* Every other M9 pair (51.75 um apart) carries bumps of both rails, each on
  its own strap, every 55 um upwards. The ``VSS`` rows lie half a pitch
  (27.5 um) above the ``VDD`` rows, so the two rails' bumps on one pair are
  2.6 um apart across and 27.5 um upwards. Each bump is a 16 um pad over its strap, on the layer above M9 that
  the kit does not draw, so the sign-off sources are points 2 um apart along
  the strap under the pad (``flow/kamnik_dma_sources.toml``, written by the
  grid stage).

Clocking
--------

``clk`` enters on the west edge. The top's tree reaches the four partitions'
``clk`` pins and its own registers. Each partition's own tree has its
insertion delay, so a partition's registers see the latency to its clock pin
plus that insertion delay. The top's register branches start two buffer
stages late, and each partition's clock pin then gets buffer stages of its
own until its registers lie about 20 ps ahead of the top's at SS (within half
a stage, about 10 ps). The partitions' DRAM and SIMD inputs are timed from 0 ps
at their own register arrival, so a partition a little ahead keeps their hold.
The balance is made after the tree on estimated wires and again on the global
routes, which put the partitions about 20 ps later.

The skew limit within ``clk`` is 100 ps across the hierarchy, split as 35 ps
inside a partition and 65 ps between the top's registers and the partitions'
registers. The SRAM clock pins are balanced with the flops, and hold into an
SRAM (50 ps at every corner) is met in the data path.

``wrck`` enters on the west edge and reaches only the IEEE 1500 wrapper and
the error log's read port, in the centre region.

Port budgets
------------

The partition's port budgets are the top's, made tighter by the top's wire
beyond the partition pin and by the 65 ps of cross-level skew.

=====================  ==================  ============================  =============
ports                  top budget (ps)     top wire + skew (ps)          partition (ps)
=====================  ==================  ============================  =============
``dram_*``             440                 60 + 65                       565
``simd_*``             560                 60 + 65                       685
``cmd_*``, ``cfg_*``   -                   issue register, wire, skew    650 (input)
``evt_*``              -                   issue loop, below             1,000 (output)
``err_*``              -                   collector                     900 (output)
=====================  ==================  ============================  =============

The 60 ps of top wire is the unbuffered M7 crossing of the upper row's buses
over the lower row, about 150 um. It is taken for every partition, so one
partition view serves all four slots.

The issue loop
--------------

The loop starts at a partition's event flop and ends at the top's issue and
flag registers. At SS with 5% OCV:

=================================================================  ====
segment                                                            ps
=================================================================  ====
partition event flop, clock to output                              90
partition pin to the decision, up to 340 um buffered (pc0)         170
decision from the late events (slot OR, AND over partitions,       250
rotation)
select of the precomputed flags and fanout to their registers      130
setup at the flag and issue registers                              30
uncertainty                                                        40
OCV on the data path                                               30
OCV on the unshared clock branches                                 40
skew between a partition flop and a top flop                       100
total                                                              880
=================================================================  ====

The remaining 370 ps keep room for the bank-group exclusion revision's mask
and for a longer route. The revision as specified puts no gate on the loop,
because its mask acts at dispatch (``doc/specification.rst``, *Bank-group
exclusion revision*). The partition's ``evt_*`` output budget of 1,000 ps
leaves it 210 ps for the event flop's clock to output and its pin wire.

That revision adds four flops and under 100 gates beside the scheduler, and
they must fit without moving the cells around them. The placement therefore
leaves room there: in a 20 um square centred on the issue register and the
rotation pointers, cells (taps included, fill not) cover at most 65% of the
area, which leaves about 140 um2, ten times what 100 small gates take.
``scripts/check_top_floorplan.py`` holds the placed and the routed top to
this. On route 12 the cells cover 58.6% of the window as placed and 62.4% as
routed, and on route 13 61.5% as routed. A copy of route 12's DEF with 400
cells moved into the window failed the check at 71.1%.

Static IR drop
--------------

The limit of 2% per rail is split between the levels, since their drops add:
0.5% inside a partition and 1.5% in the top. For the analysis each staging SRAM
draws 5 mW, the descriptor queue 2 mW and the error log 1 mW.

On the current layouts (the partition's route 9 and the top's route 13) the
partition drops 0.23% on VDD and 0.25% on VSS and the top 1.22% on VDD and
1.18% on VSS, whose worst points are the error log SRAM and the port buffers
along the south edge. Those
two places shaped the grid's last changes: M5 every 2.7 um, dense M5 over the
top's SRAMs, and no port buffer in the outermost rows (``runs/top_route_4.rst``).
