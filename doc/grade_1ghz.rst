1 GHz speed grade: plan and budgets
===================================

The 1 GHz grade is the released RTL (netlist freeze) closed again at a 1.0 ns
core clock, as a second layout beside the 800 MHz base. At one 32-byte beat a
cycle a pseudo-channel then moves 32 GB/s each way, 128 GB/s for the block.
The grade keeps the base's outline at both levels, the top's pins and their
order, the partition's outline, the grid, the slots and the clock plan. What
differs lives in files of its own, named with ``_1ghz``:

==========================================  ====================================================
file                                        what it holds
==========================================  ====================================================
``constraints/kamnik_channel_1ghz_*.sdc``   the partition's constraints at 1.0 ns, by mode
``constraints/kamnik_dma_1ghz_*.sdc``       the top's constraints at 1.0 ns, by mode
``flow/kamnik_channel_1ghz_settings.tcl``   the base's settings, then what differs
``flow/kamnik_dma_1ghz_settings.tcl``       the base's settings, then what differs
``signoff/*_1ghz.toml``                     sign-off configurations of the two grade levels
``designs/*_1ghz.json``                     the same RTL and bench, the clock at 1.0 ns
==========================================  ====================================================

``make GRADE=1ghz TARGET`` runs any target of the base on the grade, in
folders of its own (``build/channel_1ghz``, ``build/top_layout_1ghz``,
``build/flat_1ghz`` and so on), through the base's layout scripts. The only
other difference in the build is that the grade keeps the ``ICGx*DC`` clock
gates out (see *Clock gates* below).

All figures below are at SS with the constraints' 5% OCV, unless a line says
otherwise. A figure that a run measured names the run; the others are the
plan's estimates.

Clock and uncertainty
---------------------

``clk`` runs at 1.0 ns in the functional mode, with the specification's
uncertainty of 40 ps for setup and 10 ps for hold. The shift mode stays at
10 ns and ``wrck`` at 20 ns. The bounds on the resets and on the crossings
between ``clk`` and ``wrck`` are one functional period, 1,000 ps, in both
modes (the base's 1,250 ps).

Port budgets
------------

The top's port budgets are the external delays of the PHY, the TSV array and
the SIMD units, so they stay in nanoseconds and every port path loses the
250 ps by which the period shrinks. What is left inside the block for a port
path is the period less the external delay and the 40 ps of uncertainty:

=====================  ===============  ===============  ===================
top ports              external (ps)    left at 1.25 ns  left at 1.0 ns
=====================  ===============  ===============  ===================
``host_*``, ``desc_*`` 680              530              280
``dram_*``             440              770              520
``simd_*``             560              650              400
``wsp_*`` (``wrck``)   9,000            10,960           10,960
=====================  ===============  ===============  ===================

The partition's budgets follow the base's rule: the top's external delay, made
tighter by the top's wire beyond the partition pin (60 ps, the unbuffered M7
crossing of the other row) and the 65 ps of cross-level skew. Those two terms
are wire and clock, which do not scale with the period, so the DRAM, SIMD,
command and reset budgets keep their nanoseconds. The event and error pins
feed paths that close inside the top, and the partition keeps the same share
of them as in the base:

=====================  ==================  ==========  =================  =====================
partition ports        budget at 1.25 ns   at 1.0 ns   left in partition  rule
=====================  ==================  ==========  =================  =====================
``dram_*``             565                 565         395                440 + 60 + 65
``simd_*``             685                 685         275                560 + 60 + 65
``cmd_*``, ``cfg_*``   650 (input)         650         310                issue register, wire
``rst_n``              650 (input)         650         310                distribution register
``evt_*``              1,000 (output)      750         210                loop, below
``err_*``              900 (output)        700         260                collector
``scan_*``             650                 650         310                as the base
=====================  ==================  ==========  =================  =====================

At the top, the functional mode times the ``clk`` scan chains with no external
delay. There ``scan_en`` holds every chain still and nothing samples
``scan_out``; the tester uses the chains only in shift mode, where the host
port's 680 ps hold at the 10 ns shift clock as in the base. At 680 ps the
functional mode left 280 ps for the wire from the eastern partitions' scan
pins to the west edge, about 450 um, which took 550 ps as placed (first
placement of the grade, ``scan_out[2]`` at -333 ps). The ``wrck`` chain keeps
its budget.

The issue loop
--------------

The loop starts at a partition's event flop and ends at the top's issue and
flag registers. The base's plan, at 1.0 ns:

=================================================================  ====  ========
segment                                                            ps    at 1.0 ns
=================================================================  ====  ========
partition event flop, clock to output                              90    90
partition pin to the decision, up to 340 um buffered (pc0)         170   170
decision from the late events (slot OR, AND over partitions,       250   250
rotation)
select of the precomputed flags and fanout to their registers      130   130
setup at the flag and issue registers                              30    30
uncertainty                                                        40    40
OCV on the data path                                               30    30
OCV on the unshared clock branches                                 40    40
skew between a partition flop and a top flop                       100   100
total                                                              880   880
left of the period                                                 370   120
=================================================================  ====  ========

The base measured the event side 144 ps longer than this table: its flat
check left 226 ps of 1,250 (release 1.0). At 1.0 ns the same layout would
leave -24 ps, so the table alone does not close the loop. The levers, in the
order the plan weighs them:

* SLVT on the loop's cone: the decision logic is about 10 to 18 cells deep,
  and the kit's SLVT cells are 15 to 19% faster than LVT at SS (BUFx4,
  NAND2x1 and AO21x1 at the middle of their tables).
* The place of the loop's logic. The region sits at the south end of the
  centre region, next to the upper row and across the keep-out from the lower
  row. The partitions in slots 1 and 3 (pc0, pc2) have their west pins,
  events included, on the side away from the centre column, about 138 um
  further.
* Mirroring slots 1 and 3 (MY) would put their event pins next to the centre
  column. It also mirrors their DRAM and SIMD buses under the die's pins, whose
  order is fixed, so it is the last lever.

The partition's ``evt_*`` budget of 750 ps leaves it the same 210 ps as in the
base for the event flop's clock to output and its pin wire.

The SRAM paths
--------------

The kit gives its SRAMs one typical view: 218 ps clock to output and 50 ps of
setup and hold, the same in every table entry. The constraints derate them by
10% (twice the cells' 5%). At SS the real macros would be slower; the plan
takes the kit's SS to TT ratio of the standard cells, 1.35 to 1.42 (the same
three cells), as an
*estimate* for the clock to output:

===============================================  ==========  ==================
path                                             typical     SS (estimate)
===============================================  ==========  ==================
staging SRAM read to the write-data register      218 + 22    about 295 + 30
descriptor SRAM read to the engine's head         218 + 22    about 295 + 30
===============================================  ==========  ==================

The grade's placed partition keeps 64 ps on the worst read path (read data to
``dram_wdata`` registers, typical view), so the estimate would leave about
10 ps. This is an estimate only; sign-off times the typical view.

Clock gates
-----------

The kit's ``ICGx*DC`` clock gates (``ICGx2p67DC`` to ``ICGx8DC``) need about
72 ps of enable setup at SS, against about 40 ps for ``ICGx1`` to ``ICGx5``
(SLVT, 40 ps slews, the kit's Liberty). The clock tree and repair stages had
sized the gates behind the SIMD inputs up to ``ICGx6p67DC``, and the gating
checks of the operand backing store were the partition's worst paths (route
of the grade's first run, 6.6 ps). The grade keeps the ``DC`` gates out.

The SIMD handshake into the lower row
-------------------------------------

The SIMD pins of all four pseudo-channels are on the north edge, so the
handshake inputs of the lower row (pc2, pc3) cross the upper row on M7,
unbuffered, about 150 um. After the first grade clock tree the kit's BUFx4 at
the port left a 246 ps slew at the partition pin, and ``simd_op_ready_pc3``
missed by 83 ps: 131 ps of buffer and wire, the partition's 120 ps of setup
behind its pin, and the partition's registers ahead of the top's. A BUFx12f
(SLVT) at these ports took 36 ps of it in a trial on the same database; the
grade places one at each ``simd_op_ready`` and ``simd_res_valid`` port
(``strong_port_buffer``).

Static IR drop
--------------

The limit of 2% per rail is split as in the base: 0.5% in a partition and
1.5% in the top. The SRAM powers of the analysis scale with the access rate:
6.25 mW per staging SRAM, 2.5 mW for the descriptor SRAM and 1.25 mW for the
error log. The switching power of the cells scales the same way, by 1.25,
and leakage does not. The base's drops (release 1.0) scale to:

=========================  ============  ===============================
level and rail             base          at 1.25 times (estimate)
=========================  ============  ===============================
partition                  0.22%         about 0.28%
top, VDD                   1.22%         about 1.53%, over the 1.5%
top, VSS                   1.19%         about 1.49%
=========================  ============  ===============================

The top's worst VDD point is the error log SRAM in the centre region and its
worst VSS point the port buffers along the south edge. The estimate puts the
top's VDD at its limit, so the grade's top needs its own measured drop before
any change to the grid; the sign-off run of the grade gives it.

SLVT share
----------

The specification allows SLVT on 25% of the cells, counted over the hierarchy
with each partition once a copy (``scripts/check_vt_share.py``). The base used
0.67%. The grade lets the repair stages choose SLVT wherever timing asks for
it; the measured shares are in the grade's run records.

Measured figures
----------------

The grade's runs are recorded in ``runs/grade_1ghz_*.rst``.
