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

Power
-----

``VDD`` and ``VSS`` are pins on the M9 straps, 1.6 um wide, in pairs every
25.877 um. The block was analysed with microbumps on those straps. Every
other M9 pair (51.75 um apart) carries bumps of both rails, each on its own
strap, every 55 um upwards, with the ``VSS`` rows 27.5 um above the ``VDD``
rows: 66 bumps on ``VDD`` and 55 on ``VSS``.
``flow/kamnik_dma_sources.toml`` lists their feed points. The static drop of
the block (1.22% on ``VDD`` and 1.19% on ``VSS`` in the top, 0.22% inside a
partition, sign-off of top route 12 and partition route 8) holds only with
the die's bumps at those points. The power at TT on the sustained workload is
151.76 mW (same run).

Clocks and resets
-----------------

``clk`` runs at 800 MHz and ``wrck`` at 50 MHz, asynchronous to each other.
In shift mode ``clk`` runs at 100 MHz. The block's own tree takes ``clk``
from its pin to every register and SRAM clock pin.

=======  ==================================  =============================
corner   mean arrival at the clk registers   spread over the registers
=======  ==================================  =============================
SS       444.8 ps                            54.2 ps
FF       274.8 ps                            39.7 ps
=======  ==================================  =============================

The figures come from ``make flat-timing`` on top route 12 with partition
route 8. The Liberty views include this arrival in their arcs. A die that
times the block by its hand-off SDC instead should deliver ``clk`` to the pin
early by this amount, so that the registers on both sides of a port see the
same edge.

``rst_n`` and ``wrstn`` are active low and asynchronous at the pins. The
block synchronizes both, so they may rise at any time. ``rst_n`` must stay low
for at least 64 ``clk`` cycles and ``wrstn`` for at least 4 ``wrck`` cycles.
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
traced on the routed netlists of top route 12 (``doc/sim_checks.rst``).
The scan flops have only an inverting output, so a chain with an odd number of
them inverts.

The error log is read over IEEE 1500 (``wsp_*``, ``wrck``). Its instruction
and data registers are in ``doc/interface.rst``.
