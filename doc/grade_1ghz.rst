1 GHz speed grade: plan and budgets
===================================

The 1 GHz grade is the base's RTL closed again at a 1.0 ns core clock, as a
second layout beside the 800 MHz base. At one 32-byte beat a cycle a
pseudo-channel then moves 32 GB/s each way, 128 GB/s for the block. The grade
keeps the base's outlines at both levels, the slots, the grid and the clock
plan, and the pins and pin order of release 1.0 (partition route 8, top route
12) at both levels, which are no longer the current base's. What differs lives
in files of its own, named with ``_1ghz``:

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
``build/flat_1ghz`` and so on), through the base's layout scripts. The build
differs in one more point: the grade keeps the ``ICGx*DC`` clock gates out
(see *Clock gates* below).

The partition's floorplan sizes its core from the synthesized netlist, and at
1.0 ns synthesis gives 21.5 um2 more, which widened the core of the first
grade route by three sites (18,657.6 um2 against the base's 18,635.5 um2).
The grade's settings therefore give the base's core, 2,486 sites by 498 rows
(``fixed_core``), and the partition fits the same slot of the same top.

Pins are placed in the same way from lists of routed pins
(``fixed_pins``, ``flow/kamnik_*_pins.txt``, written by ``make pin-lists``). The
top's DRAM and SIMD pins stand under the partition's pins, and the partition's
own pin placement had moved those by a few microns at 1.0 ns, so on route 4 the
top's pins lay 2 to 10 um from release 1.0's and the west pins came in another
order. The committed lists hold release 1.0's pins (partition route 8, top
route 12), so with both levels' lists the grade's pins and pin order are
release 1.0's; ``make pin-lists`` would now write those of routes 9 and 13.

All figures below are at SS with the constraints' 5% OCV unless a line says
otherwise. A figure that a run measured names the run (``runs/grade_1ghz_1.rst``
and ``runs/grade_1ghz_2.rst``); the others are the plan's estimates.

Clock and uncertainty
---------------------

``clk`` runs at 1.0 ns in the functional mode, with the specification's
uncertainty of 40 ps for setup and 10 ps for hold. The shift mode stays at
10 ns and ``wrck`` at 20 ns. The bounds on the resets and on the crossings
between ``clk`` and ``wrck`` are one functional period, 1,000 ps, in both
modes (the base's 1,250 ps). ``rst_n`` must stay low for 80 ns, which is 80
cycles at 1.0 ns (``doc/specification.rst``, *Minimum reset lengths*).

Port budgets
------------

The top's port budgets are the external delays of the PHY, the TSV array and
the SIMD units, so they stay in nanoseconds and every port path loses the
250 ps by which the period shrinks. What is left inside the block for a port
path is the period less the external delay and the 40 ps of uncertainty:

========================  ===============  ===============  ===================
top ports                 external (ps)    left at 1.25 ns  left at 1.0 ns
========================  ===============  ===============  ===================
``host_*``, ``desc_*``    680              530              280
``dram_*``                440              770              520
``simd_*``                560              650              400
``wsp_*`` (``wrck``)      9,000            10,960           10,960
========================  ===============  ===============  ===================

The budget counts from the mean clock arrival, and the clock's own OCV and
spread come out of the time left. On the host and descriptor inputs of the
first grade route the capture registers saw their clock 62 ps before the
reference register's late arrival (``desc_data[14]``), about 43 ps of it the
5% derates on a tree of about 440 ps. The same ports need hold delay at FF,
which costs about twice as much at SS, so the host and descriptor inputs are
the top's thinnest port paths (+5.5 ps on route 1).

The partition's budgets follow the base's rule: the top's external delay, made
tighter by the top's wire beyond the partition pin (60 ps, the unbuffered M7
crossing of the other row) and the 65 ps of cross-level skew. The top's port
buffer comes on top of the 60 ps: 52.6 ps in a BUFx4 and 68.8 ps of wire on the
far row's DRAM inputs (121 ps, first grade placement), and 22.7 ps and 32.8 ps
on the SIMD handshake behind a BUFx12f (below). The DRAM inputs keep a wide
margin, because the partition takes them one register behind the pin. Wire
and clock do not scale with the period, so the DRAM, SIMD, command and reset
budgets keep their nanoseconds. The event pins keep the base's 210 ps inside
the partition, and the error pins get 260 ps (310 ps in the base):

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
functional mode left 280 ps, and the first grade placement took 613 ps from
the clock edge to ``scan_out[2]`` (ideal clocks), most of it the wire from the
eastern partitions' scan pins to the west edge, about 450 um. The ``wrck``
chain keeps its budget. Sign-off's sdc check on route 6 does not take 0 ns as
a budget and wants one above zero, so the next top build gives these ports a
small external delay (``signoff/pending``).

The issue loop
--------------

The loop starts at a partition's event flop and ends at the top's issue and
flag registers. The base's plan gave it 880 ps with 100 ps of skew and 40 ps
of clock OCV, which at 1.0 ns would leave 120 ps. The base's own layout
already measured its event side 144 ps longer than that table, and at 1.0 ns
would have left -24 ps. The grade therefore closes the loop on the flat check
at 1.0 ns, per partition and side, and not on the table. The first grade
route measured, flop to flop (``make GRADE=1ghz loop-wires``):

===========  =======================  ============  ============  ================
partition    worst side               slack (ps)    data (ps)     top wire (um)
===========  =======================  ============  ============  ================
pc0          event, ``evt_row_done``  +105.1        798.4         262.3
pc1          event, ``evt_row_done``  +179.8        708.2         143.4
pc2          event, ``evt_row_done``  +39.9         862.6         561.5
pc3          event, ``evt_row_done``  +220.9        697.8         253.6
===========  =======================  ============  ============  ================

The command side keeps 148.6 ps or more. The repair stages put SLVT on the
loop's cone where timing asked for it, and the worst path is the lower-left
partition's (pc2), whose west pins face away from the centre column and whose
wire runs round the keep-out. Mirroring slots 1 and 3 (MY) would put their
event pins next to the centre column, but it also mirrors their DRAM and SIMD
buses under the die's pins, whose order is fixed, so it stays the last lever
and was not needed.

The partition's ``evt_*`` budget of 750 ps leaves it the same 210 ps as in the
base for the event flop's clock to output and its pin wire. On the first grade
route ``evt_fill_ready[3]`` reaches its pin 146 ps after its clock.

The SRAM paths
--------------

The kit gives its SRAMs one typical view: 218 ps clock to output and 50 ps of
setup and hold, the same in every table entry. The constraints derate them by
10% (twice the cells' 5%), so sign-off times 240 ps. At SS the real macros
would be slower. Taking the kit's SS to TT ratio of the standard cells (1.35
to 1.42 on BUFx4, NAND2x1 and AO21x1) as an *estimate*, the clock to output
would be 295 to 310 ps, and 324 to 341 ps with the derate, 85 to 101 ps more
than sign-off times. The staging SRAM's worst read path on the first grade
route (``rd_out`` to the ``dram_wdata`` registers) keeps 84 ps, so by the
estimate it would miss by up to 17 ps. This is a risk that sign-off cannot
see, and it is listed in the README. The descriptor SRAM's read paths in the
top keep 217 ps and the error log's 157 ps.

Clock gates
-----------

The kit's ``ICGx*DC`` clock gates (``ICGx2p67DC`` to ``ICGx8DC``) need about
72 ps of enable setup at SS, against about 40 ps for ``ICGx1`` to ``ICGx5``
(SLVT, 40 ps slews, the kit's Liberty). The clock tree and repair stages had
sized the gates behind the SIMD inputs up to ``ICGx6p67DC``, and the gating
checks of the operand backing store were the partition's worst paths (6.6 ps
in the final timing of the first grade route). Without the ``DC`` gates the
same paths kept 25.4 ps. The gate's own clock arrives about 100 ps before the
registers behind it, which no size changes.

The SIMD handshake into the lower row
-------------------------------------

The SIMD pins of all four pseudo-channels are on the north edge, so the
handshake inputs of the lower row (pc2, pc3) cross the upper row on M7,
unbuffered, about 150 um. On the first global route, from the kit's BUFx4,
``simd_op_ready_pc3`` took 60.2 ps in the buffer and 43.4 ps of wire with a
159 ps slew at the partition pin, and missed by 42.8 ps. Behind a BUFx12f
(SLVT) it took 22.7 and 32.8 ps and passed by 24.5 ps, of which 29.3 ps came
from a new partition view without the ``DC`` gates. The grade places a BUFx12f
at each ``simd_op_ready`` and ``simd_res_valid`` port (``strong_port_buffer``).

What is left depends on where the partitions' registers sit against the
top's. With the base's target of 20 ps ahead the handshake kept +10.7 ps on
the first route, and -17.5 ps on a trial whose tree put the partitions
further ahead. The grade's tree therefore sets the partitions level with the
top's registers (``partition_register_target 0``), which gives the inputs into
the partitions about 20 ps and takes as much from the partitions' outputs,
the event side of the loop included. Route 2 then kept +26.7 ps and +27.2 ps
on the handshakes of pc2 and pc3.

Hold at FF
----------

Hold margins at FF are a few picoseconds at both levels, and the stage
sessions, which time both corners at once, read them otherwise than the final
timing stage, which times one corner a session on sign-off's extraction. On
the first grade partition the stage report read +3.1 ps on ``dram_rdata[34]``
and the final timing stage 0.0 ps, so the grade's partition pads the ends
that miss 8 ps on the routes (``route_hold_margin``, 3 ps in the base).

At the top it went the other way. The base pads to 16 ps because the flat
check's mean clock arrival lay 10 to 14 ps before the top's own at FF, with
the partitions 20 ps ahead. In the grade the partitions are level with the
top's registers, and the final timing stage found 24 ps of hold left at FF on
the descriptor inputs where the stage had padded to the margin. Each ps of
delay cell at FF costs about 1.8 ps at SS (HB1 to HB4 at SS and FF), so the
surplus cost setup: route 2 missed by 2.7 ps on ``desc_data[14]`` behind
186 ps of delay cells, route 3 by 12.0 ps on ``simd_op_ready_pc0`` behind an
HB3 and a BUFx2, and route 4 by 3.8 ps on ``desc_data[30]`` behind three HB2
and an HB1, with 24.1 ps of hold left there. The grade pads to 10 ps with the
two smallest delay cells only, and routes 5 and 6 met setup on every class
(+22.7 ps and +37.2 ps). The same two-corner view misses in the other
direction on the partitions' inputs: with the partitions level with the top's
registers, route 6 missed hold at FF in shift mode by 2.5 ps on the near row's
DRAM inputs of pc2, which the stage had seen above its margin. A trial with
the partitions 10 ps ahead missed by 3.0 ps. Padding or trimming these ends on
the routed database, timed one corner a session, is the ECO the grade's top
still needs (``signoff/pending``).

Static IR drop
--------------

The limit of 2% per rail is split as in the base: 0.5% in a partition and
1.5% in the top. The SRAM powers of the analysis scale with the access rate:
6.25 mW per staging SRAM, 2.5 mW for the descriptor SRAM and 1.25 mW for the
error log. Most of the rest of the power that scales is the cells' internal
power and the SRAMs' clock pin energy, and leakage does not scale. A static
drop is linear in the currents, so the base's drops (release 1.0) scale to:

=========================  ============  ===============================
level and rail             base          at about 1.23 to 1.25 times
=========================  ============  ===============================
partition                  0.22%         about 0.28%
top, VDD                   1.22%         1.50% to 1.52%, at the limit
top, VSS                   1.19%         about 1.48%
=========================  ============  ===============================

The top's worst VDD node is the error log SRAM in the centre region, under an
M9 pair that carries no bumps; the bump pairs lie 26 um to either side. The
grade places the SRAM under the next pair to the east, which carries bumps of
both rails (``error_log_ram_place``). The worst VSS node was a rail of the
south edge's port buffers under slot 4, 1.62 um from the edge, where the port
buffers were packed into the nearest rows. The grade spreads them over the
south edge's rows (``edge_spread``). Measured by sign-off's drop check:

=========================  ================  ================
top, worst node            route 1           route 3
=========================  ================  ================
VDD                        1.50%, log SRAM   1.36%, log SRAM
VSS                        1.55%, south      1.45%, pc2/pc3
                           edge rail         feed points
=========================  ================  ================

On route 3 the worst VSS node is the lower partitions' feed, 30 um from the
nearest VSS bump rows, and the south edge's rails follow at 1.33%.

SLVT share
----------

The specification allows SLVT on 25% of the cells, counted over the hierarchy
with each partition once a copy (``scripts/check_vt_share.py``). The base used
0.67%. The grade lets the repair stages choose SLVT wherever timing asks for
it: 8.5% of the partition's cells and 3.6% of the top's on the first routes.
