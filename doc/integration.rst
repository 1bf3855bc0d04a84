Integration notes
=================

Kamnik-DMA is delivered as one hard block, ``kamnik_dma``, of 588 x 292 um.
It holds its four ``kamnik_channel`` partitions already placed and routed, so
the die instantiates the top only. This page gives what the die
needs to place, supply, clock, time and test the block. The ports and the
protocol on them are in ``doc/interface.rst``, and the floorplan is derived in
``doc/floorplan.rst``.

Hand-off views
--------------

``make handoff`` gathers the views of both levels from their finished
databases under ``build/handoff/``, with a list of checksums
(``SHA256SUMS``). Each level has its own folder, and the partition's views
come along because the top's netlist and parasitics name it as a cell.

==============================  ==================================================================
file                            contents
==============================  ==================================================================
``LEVEL.gds``                   the layout, cells merged in; the top's holds the partition's
``LEVEL.lef``                   the abstract: pins, supply pins, and the outline closed to
                                routing on M1 to M6 (partition) or M1 to M9 (top)
``LEVEL_ss.lib``, ``_tt``,      timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
``_ff``                         (0.77 V, 0 C), each written in a session with that corner alone
``LEVEL.v``                     the routed netlist, without fill, taps and decaps
``LEVEL.spef``                  parasitics extracted from the routed layout
``LEVEL_func.sdc``,             the constraints by mode as the routed level applies them
``LEVEL_shift.sdc``
``LEVEL_pins.csv``              the signal pins edge by edge, in order along each edge, from the
                                routed DEF (*Pin order*, below)
==============================  ==================================================================

The constraints in ``constraints/`` count each port budget from the mean
clock arrival at the registers, which a helper of the sign-off command finds
in the layout. The hand-off SDC holds the result instead, as a
``-reference_pin`` on one register of that arrival, so it reads without the
helper but only with the netlist of the same layout.

Points to note about the views:

* The platform gives the SRAMs (``fakeram7_64x256``, ``fakeram_256x64``,
  ``fakeregfile_32x46``) a LEF and a typical Liberty view but no layout. Their
  cells are empty in the GDS and must be filled from the memory's own layout
  at the die's merge. Their timing carries twice the cells' derate (10%).
* The platform's extraction rules hold one model, so one SPEF serves every
  corner.
* The timing views have no power data.

Two revisions
-------------

The block ships as the base and as the bank-group exclusion revision
(``doc/specification.rst``, *Bank-group exclusion revision*), which waits for
the DRAM vendor's reliability approval. The revision is the base's routed top
with one scripted ECO (``flow/eco.tcl``); the partitions are the same cells
in both. ``make handoff`` writes the revision's views under
``build/handoff/kamnik_dma_eco/``, with the same file names as the base's
top and a checksum list of their own.

=========================  ===============================  =====================================
item                       base                             exclusion revision
=========================  ===============================  =====================================
configuration 0x08         ignored                          EXCLUSION_CLEAR, write 1 to clear a
                                                            group's bit
uncorrectable report       logged                           logged, and the group's later
                                                            descriptors are retired until cleared
outline, pins, pin order   588 x 292 um, 4,590 pins         equal to the base's (``make
                                                            eco-pin-order``)
scan chain 8 (clk)         907 flip-flops                   911 flip-flops, same ports
cells of the top           as routed                        67 more (four registers and 63 gates)
timing, LEF, GDS, netlist  the base's views                 the revision's own views
=========================  ===============================  =====================================

In the hand-off built at commit 1e7384f the revision's LEF, its two SDC
files and its pin order file equal the base's byte for byte; its GDS,
netlist, parasitics and Liberty views are its own.

The die takes one of the two at its own merge: both have the same outline,
pins, supply pins and pin order, so either set of views drops into the same
place and the same routing. Software cannot read which one it runs on, since
the interface has no read path. A write of EXCLUSION_CLEAR is harmless on the
base, so software written for the revision runs on both; on the base it never
sees retired-job entries that it did not cause with GROUP_ENABLE.

Placement and routing over the block
------------------------------------

The block's ports lie on three edges. The DRAM and SIMD buses of the row
nearer an edge leave on M5, and those of the far row, which cross the near
partitions, on M7.

=========  ======  ==========================================================
edge       layer   ports
=========  ======  ==========================================================
south      M5      ``dram_*_pc2``, ``dram_*_pc3``
south      M7      ``dram_*_pc0``, ``dram_*_pc1``
north      M5      ``simd_*_pc0``, ``simd_*_pc1``
north      M7      ``simd_*_pc2``, ``simd_*_pc3``
west       M4      ``clk``, ``rst_n``, ``wrck``, ``wrstn``, ``test_mode``,
                   ``scan_*``, ``host_*``, ``desc_*``, ``wsp_*``
=========  ======  ==========================================================

The LEF closes M1 to M9 over the whole outline, so nothing of the die routes
over the block. The power TSVs of the DRAM dies land in the keep-out between
partition slots 3 and 4 (x 328 to 444 um, y 0 to 140 um from the block's
south-west corner). The block puts no cells and no M1 to M5 wire there.

Every DRAM and SIMD port has a buffer of its own (BUFx4) within 0.25 um of the
pin. The constraints take every input as driven by a BUFx4 (``clk`` and
``wrck`` by a BUFx8) and every output as loaded with 6 fF, which stands for a
repeater of the neighbouring logic about 30 um from the pin.

Pin order
---------

The pin order of each level is in ``LEVEL_pins.csv``, which ``make handoff``
writes from the level's routed DEF with ``scripts/pin_order.py``. It has a row
for every signal pin, with the columns ``edge``, ``index``, ``pin``,
``interface``, ``layer`` and ``position_um``. The edges come in the order
north, east, south, west. Along the north and south edges the pins run from
west to east, and along the east and west edges from south to north. The
index counts from 1 on each edge, and the position is the middle of the pin
shape along the edge, in um from the block's south-west corner. The interface
comes from the name (``clk``, ``wrck``, ``reset``, ``scan``, ``host``,
``desc``, ``wsp``, ``dram`` and ``simd``, and in the partition ``cmd``,
``cfg``, ``evt`` and ``err``). A top port of one pseudo-channel carries it as
well (``dram_pc0``). ``VDD`` and ``VSS`` are area pins on the straps and are
not listed.

The script writes nothing and fails when a signal pin is not placed, when a
pin shape does not lie on exactly one die edge, or when a name fits no
interface. A copy of partition route 8's DEF with ``cfg_read_latency[0]`` moved
5 um in from the west edge failed with ``pin cfg_read_latency[0]: M4 shape at
(5.042, 81.708) is on no die edge``.

The tables below summarize the files of partition route 9 and top route 13
(commit 1532529). Each interface is listed in the order of its first pin
along the edge. Where two interfaces share a stretch of an edge their pins
alternate, and the files give the exact order. Every bus runs along its edge
in ascending bit order.

========  =====================================  ========  ================  ======
edge      ``kamnik_dma`` (588 x 292 um)          layer     span (um)         pins
========  =====================================  ========  ================  ======
north     ``simd_pc2``                           M7        226.4 to 303.2    516
north     ``simd_pc0``, among ``simd_pc2``       M5        238.4 to 287.9    516
north     ``simd_pc3``                           M7        485.3 to 562.1    516
north     ``simd_pc1``, among ``simd_pc3``       M5        497.2 to 546.6    516
east      none                                                               0
south     ``dram_pc0``                           M7        191.4 to 305.2    606
south     ``dram_pc2``, among ``dram_pc0``       M5        194.2 to 290.7    606
south     ``dram_pc1``                           M7        450.2 to 564.0    606
south     ``dram_pc3``, among ``dram_pc1``       M5        452.9 to 549.5    606
west      ``scan``, ``reset``, ``clk``,          M4        140.7 to 212.0    102
          ``wsp``, ``host``, ``desc``,
          ``wrck``
========  =====================================  ========  ================  ======

From the south, the top's west edge holds ``scan_out[0:10]``, ``rst_n``,
``clk``, ``wsp_select_wir``, ``wsp_update_wr``, ``host_mode_ack``,
``desc_data[0:63]``, ``wsp_so``, ``host_mode_req``, ``wrstn``,
``desc_valid``, ``desc_ready``, ``scan_en``, ``wsp_si``, ``test_mode``,
``wsp_shift_wr``, ``wsp_capture_wr``, ``wrck`` and ``scan_in[0:10]``. The
IEEE 1500 pins lie between 148.0 and 189.7 um. Route 12's pins (release 1.0)
were in another order on this edge and up to 40.5 um away, and its DRAM
and SIMD pins up to 4.7 um away, so a die laid out to release 1.0 needs the
pins of this hand-off.

========  =====================================  ========  ================  ======
edge      ``kamnik_channel`` (136.4 x 136.6 um)  layer     span (um)         pins
========  =====================================  ========  ================  ======
north     ``simd``                               M5        47.1 to 96.5      516
east      none                                                               0
south     ``dram``                               M5        2.8 to 99.4       606
west      ``cmd``                                M4, M6    75.2 to 118.7     41
west      ``err``                                M4, M6    75.7 to 80.4      31
west      ``scan``                               M4, M6    78.0 to 134.5     6
west      ``clk``                                M4        78.1              1
west      ``reset``                              M6        78.1              1
west      ``evt``                                M6        87.4 to 109.7     24
west      ``cfg``                                M4        103.5 to 111.9    10
========  =====================================  ========  ================  ======

Each pseudo-channel of the top keeps the partition's order. On the north edge
the four handshakes (``simd_res_valid``, ``simd_res_ready``,
``simd_op_valid``, ``simd_op_ready``) come first, then ``simd_res_data`` and
``simd_op_data``. On the south edge the 30 command pins come first, from
``dram_row_cmd`` to ``dram_row_addr``, then ``dram_rdata`` and
``dram_wdata``. On the partition's west edge the M4 and M6 pins alternate, so
the ``cmd``, ``err``, ``clk``, ``reset`` and ``scan`` pins are mixed between
75.2 and 80.4 um.

A later revision of the routed top, such as the functional ECO, must keep
this pin order. The two files of this hand-off are the reference for that
comparison. The revision's files must list the same pins on the same edges,
at the same indices and on the same layers. An ECO that leaves the pins where
they are also leaves their positions, and then the files are identical.

Power
-----

``VDD`` and ``VSS`` are pins on the M9 straps, 1.6 um wide, in pairs every
25.877 um. The block was analysed with microbumps on those straps. Every
other M9 pair (51.75 um apart) carries bumps of both rails, each on its own
strap, every 55 um upwards, with the ``VSS`` rows 27.5 um above the ``VDD``
rows: 66 bumps on ``VDD`` and 55 on ``VSS``.
``flow/kamnik_dma_sources.toml`` lists their feed points. The static drop of
the block (1.22% on ``VDD`` and 1.18% on ``VSS`` in the top, 0.23% and 0.25%
inside a partition, sign-off of top route 13 and partition route 9) holds
only with the die's bumps at those points. The power at TT on the sustained
workload is 152.06 mW (same run).

Clocks and resets
-----------------

``clk`` runs at 800 MHz and ``wrck`` at 50 MHz, asynchronous to each other.
In shift mode ``clk`` runs at 100 MHz. The block's own tree takes ``clk``
from its pin to every register and SRAM clock pin.

=======  ==================================  =============================
corner   mean arrival at the clk registers   spread over the registers
=======  ==================================  =============================
SS       442.1 ps                            48.9 ps
FF       276.1 ps                            33.7 ps
=======  ==================================  =============================

The mean is that of the top's own registers in the final timing stage of top
route 13, and the spread that of every register and SRAM clock pin of the
block in ``make flat-timing`` on top route 13 with partition route 9. The Liberty views include this arrival in their arcs. A die that
times the block by its hand-off SDC instead should deliver ``clk`` to the pin
early by this amount, so that the registers on both sides of a port see the
same edge.

``rst_n`` and ``wrstn`` are active low and asynchronous at the pins. The
block synchronizes both, so they may rise at any time. ``rst_n`` must stay low
for at least 80 ns (64 ``clk`` cycles, or 80 in the 1 GHz grade) and ``wrstn``
for at least 4 ``wrck`` cycles.
Unlike the asynchronous WRSTN of IEEE 1500, ``wrstn`` acts through a two-flop
synchronizer on ``wrck``: ``wrck`` must run while ``wrstn`` is low, and
capture, shift and update still act on the two ``wrck`` edges after it falls.
After a core reset the block waits 1,023 cycles and then 255 more after its
PREA before the first ACT, and the DRAM timing registers hold their reset
values. Software must write the device's timings again before the first
descriptor or host request.

Test
----

``test_mode`` and ``scan_en`` are 1 in shift mode and 0 otherwise. The block
has eleven chains on ``scan_in[10:0]`` and ``scan_out[10:0]``.

===========  ==================  ======  ======  ===========================
bits         chains              clock   flops   output seen at ``scan_out``
===========  ==================  ======  ======  ===========================
``2k+1:2k``  partition pc k      clk     2,299   inverted
``9:8``      the top's ``clk``   clk     907     inverted
``10``       the top's ``wrck``  wrck    84      as shifted in
===========  ==================  ======  ======  ===========================

The chain lengths and inversions are those that the scan shift simulation
traced on the routed netlists of top route 13 (``doc/sim_checks.rst``).
The scan flops have only an inverting output, so a chain with an odd number of
them inverts.

The error log is read over IEEE 1500 (``wsp_*``, ``wrck``). Its instruction
and data registers are in ``doc/interface.rst``.
