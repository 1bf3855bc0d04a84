Top, third route: port buffers and the partitions' clock balance
================================================================

Route 2 met setup and hold, and its sign-off left two electrical items open:
21 far-row partition outputs over the 320 ps slew limit, and 4,489 ports with
no buffer of their own. An interrupted whole run on route 2 also showed 290
markers of ``M7.W.2`` (M7 at most 640 nm wide) in the top's GDS. Route 3 is
built on the partition's route 6 (``runs/channel_route_1.rst``), whose DRAM
and SIMD outputs are sized for 50 fF, with ``make top-final`` on 8 threads
(commit 8270533). Timing below is the stage report on extracted wires unless a
sign-off run is named.

.. image:: images/top_route_3.png
   :width: 800
   :alt: the routed top: four partitions in two rows, the TSV keep-out between slots 3 and 4

The picture is route 3's ``build/top_layout/12_final_cells.png``, drawn by
``flow/top_images.tcl`` and scaled with ImageMagick; ``images/top_route_3_wires.png``
shows the wires.

Result
------

==================================  ==================  ==================
figure                              route 2             route 3
==================================  ==================  ==================
setup, func SS                      +50.9 ps            +87.9 ps
hold, func FF                       +3.1 ps             +3.2 ps
far-row outputs over 320 ps (SS)    8 (stage), 21       0
                                    (sign-off)
ports without a buffer              4,489               0
``M7.W.2`` markers in the GDS       290                 see sign-off below
partitions' registers vs top's, SS  -29.9 to -32.9 ps   -13.3 to -35.4 ps
partitions' registers vs top's, FF  -13.5 to -15.7 ps   -4.5 to -18.9 ps
global route overflow               0                   0, and 2 steps
                                                        over a partition
router violations                   0                   0
cells (no taps or fill)             10,651              15,347
==================================  ==================  ==================

Cause and fix
-------------

**Port buffers.** Each DRAM and SIMD port now gets a BUFx4 in the rows between
its die edge and the partitions (12 rows south, 11 north), placed by the
global placement stage before the placer runs, at most 0.21 um from its port,
and held there. The far row's wire from the buffer to its partition pin
crosses the other row on M7 and stays untouched; the near row's may take hold
buffers. ``wrstn``'s buffer was taken out by the timing-driven placement, so
the stage buffers any port that still reaches logic straight after it.

**M7 pads.** The M6 to M9 via stacks under the 1.6 um M9 straps took four
columns of cuts, and their M7 pads were 1.39 um wide. The stacks keep to two
columns now (0.63 um). Over the partitions the narrower pads opened M7 tracks
under the straps that the router then used and had to leave at each stack, so
M7 under every M9 strap over a partition is blocked for the router.

**Clock balance.** With the new partition views the tree builder left the
partitions' registers 65 to 102 ps ahead of the top's at SS, and the clock
tree stage stopped on its 65 ps cross-level limit::

   u_channel0 pin 290.9 + insertion 167.2 = 458.1 ps, -101.4 ps from the top's registers
   Error: top_clock_tree.tcl, 215 partition registers lie 102.1 ps from the top's, over the 65 ps allowed

The old placement script gave the same figures, so the cause is the tree, not
the port buffers. The builder keeps back 45 ps of its own (``CTS-0911``),
which takes up the whole 25 ps limit. Each partition's clk pin now gets
BUFx12 stages, one at a time, until its registers lie within half a stage of
-20 ps against the top's at SS. On the global routes the partitions came out
about 20 ps later than on the tree's estimate (+7 ps, and 576 hold misses at
``dram_rdata`` up to -11.1 ps), so the global route stage balances again, and
takes stages out where a partition is late. A partition that swung between two
stages (-31.6 and -9.4 ps, a stage being 22 ps there) now moves one way only
in each balance.

**Steps over a partition.** After repair, the full global route took two
neighbouring port wires over a partition into each other's M7 columns, a
sideways step of one gcell where no layer runs that way (``capacity:0
usage:1``). Their pins and buffers lie in the same order, so nothing forces
the crossing. The same happened with the nets' slack left out of the route,
when the two nets alone were routed again, with M7 blocked over the partitions
except near the assigned port tracks (10 such edges), and on a trial die
6 um taller with 20-row port strips (one edge). Detailed routing routed every
one of these nets clean. The global route stage now counts such steps apart,
lets up to 8 through, and stops on any other congested edge; the detailed
route stage stops on any violation.

==========================================  ===============================================
trial                                       global route after repair
==========================================  ===============================================
strap blockage, nets weighted by slack      2 steps (``port_net3064``, ``port_net2926``)
strap blockage, no slack weights            0, then 2 steps on the next netlist
M7 open only near the port tracks           10 congested edges, 24.6% of the die over 100%
die 598 x 298 um, 20-row strips, 4 threads  1 step; detailed route 0 violations
route 3                                     2 steps (``port_net4022``, ``port_net4025``);
                                            detailed route 0 violations
==========================================  ===============================================

Own checks
----------

``make flat-timing flat-skew sim-checks`` on route 6 and route 3 passed:
flat setup +72.0 ps at SS and hold +1.8 ps at FF, the issue loop +223.4 ps at
SS, clk over the registers and SRAM pins within 85.6 ps at SS (70.1 at FF),
every scan chain shifted, and no control output unknown after reset. The
figures and the failing inputs of each check are in ``doc/signoff_checks.rst``
and ``doc/sim_checks.rst``.

Sign-off
--------

A whole run on route 3 (``signoff run signoff/kamnik_dma.toml``) failed on
three groups and passed the rest (drc, with ``M7.W.2`` clean, lvs, routing,
slack, clocks, sdc, constrained, power, mutants, coverage, bench, gatesim,
crossings, macros):

* electrical: ``port_buffers`` on ``wrstn`` alone, whose buffer the clock tree
  stage's repair had taken out again. Nothing was over the slew limit.
* structure: bits 61 to 40 of ``desc_data``, which no format reads, as unread
  inputs. They are now allowed, with that reason, in ``signoff/kamnik_dma.toml``.
* ir: VDD 9.27% and VSS 8.29% against 1.5%.

The placement stage now keeps the ``wrstn`` buffer untouched. Route 3 was then
built again from a clean ``build/`` with that change, and ``signoff run
--only ir`` on it gave the same drop::

   fail drop/VDD: 9.2293 % (at most 1.5), 64.6 mV at port_buffer2412 (564.327, 0.27)
   fail drop/VSS: 8.2356 % (at most 1.5), 57.6 mV at port_buffer2268 (550.233, 0)

The drop and its fix are in ``runs/top_route_4.rst``.
