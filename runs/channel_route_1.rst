Partition, clock tree to GDS
============================

These runs took ``kamnik_channel`` from its detailed placement through the clock tree,
global and detailed routing and fill to a GDS, wrote its LEF and Liberty views, and
judged it with signoff (``make channel-final channel-views``, then ``signoff run
signoff/kamnik_channel.toml``). From the clock tree on, every stage times the func and
shift modes at SS and FF together, and once the tree stands the port budgets count from
its mean clock arrival. Figures marked "flow" are the router's own, with the platform's
extraction rules; "signoff" figures come from signoff's fresh extraction.

The RTL moved while these runs went on, so each run names its state: the commit and, since
most of ``rtl/channel`` was not yet committed, the SHA-256 of ``rtl/channel/*.sv`` and
``rtl/common/*.sv`` read in that order.

=========  ==========================================  =========================  =====================
run        commit, RTL                                 synthesis                  what it decided
=========  ==========================================  =========================  =====================
cts 0      6bdff65, files of 00:18 to 00:27            16,793 cells               SRAM leaves, hold cells
route 1    6bdff65, as cts 0                           16,793 cells               first GDS
route 2    78876ee, 392f63b9                           17,030 cells, 4,595 flops  route hold padding
route 3    f579f4b, f131288f (``evt_fill_ready``)      16,981 cells, 4,598 flops  net names, IR drop
route 4    f579f4b, f131288f                           16,981 cells, 4,598 flops  M5 strap pitch
=========  ==========================================  =========================  =====================

Clock tree and the SRAMs
------------------------

The tree is built with BUFx12 on estimated M5 wires, at most 30 ps of skew and 60 ps of
slew. The four SRAMs' clock pins are taken off ``clk`` before the tree is built. In the
first trial (cts 0) each SRAM pin was then put on the nearest leaf net of the ungated
register tree. Only 11 such leaves exist (4,300 of the 4,600 flops sit behind clock
gates), so the nearest one was up to 52 um away and two SRAMs shared one. Those leaves
came out late and the SRAMs with them::

   func_slow clock arrival mean 181.3 min 175.2 max 230.4 spread 55.3 ps, u_ram +14.1, u_ram +35.0, u_ram +33.6, u_ram +49.1

Each SRAM now gets a leaf buffer of its own beside its clock pin, fed by the branch net
that feeds the nearest flip-flop leaf, so it sits at the flops' depth and loads no flop
leaf. That brought the spread to 23.8 ps and the SRAMs to +5 to +18 ps. A BUFx24 in place
of the BUFx12 took another 3 to 4 ps off the SRAMs' lateness (this comparison straddled
an RTL change between route 2's first and last builds, so the figure is approximate).
Moving an SRAM's buffer to another branch by arrival, and the tool's clock tree repair,
changed nothing useful: the branches all arrive within a few ps of each other, and the
repair does not count macro pins as sinks. In route 4 the SRAMs land between -5 and
+11 ps of the flops' mean at SS, inside the 35 ps budget.

Hold
----

In cts 0 hold repair stopped at its default cap of 20% new buffers with 3,443 ends
failing::

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 4305 buffers
   func_slow setup 81.0 ps (tns 0.0) hold -29.8 ps (tns -7493.5)

Three groups need hold delay by construction. Every input port has 0 ps of hold budget
at the mean clock arrival, so its path must cover the clock's derates, the 10 ps of
uncertainty and the flop's hold time (about 30 ps at SS). Every SRAM input needs 55 ps
(50 ps derated by 10%). And in shift mode each chain link goes straight from QN to SI.
Of 3,907 hold cells after the fix below, 1,668 sat on SI pins, 1,042 on flop D pins and
834 on SRAM inputs. The kit's delay cells (HB1xp67 to HB4xp67, barred with the other
xp sizes) are freed for hold repair alone, and the cap is 30%. HB4xp67 gives 52 ps at SS
in the area of a BUFx4.

At the global route the repair, asked for 3 ps, padded every end up to its margin and
added 992 buffers for 2 failing ends. Limited to the ends that missed, it added 32 in route 4,
and hold at FF stayed above 3 ps.

IR drop
-------

The whole signoff run on route 3 failed the 0.5% static drop limit::

   fail drop/VDD: 0.67843 % (at most 0.5), 4.75 mV at clkbuf_0_clk (46.386, 63.45)
   fail drop/VSS: 0.64643 % (at most 0.5), 4.53 mV at clkbuf_0_clk (46.386, 63.18)

Only 31 instances were over 3.5 mV, all at the clock root buffer and the fillers beside
it, at the west end of a row next to the south-west SRAM's halo. The median drop was
0.04 mV. The root draws 35 uA, and the M1 and M2 rails are 18 nm wide (about 46 ohm/um),
so the 3.6 um of rail to the nearest M5 strap was the whole drop. Halving the M5 strap
pitch to 2.7 um took the worst drop to 0.23% (1.6 mV) in route 4.

Netlist names
-------------

The whole signoff run on route 2 could not read the final netlist::

   ERROR: Cannot add cell `\clkbuf_sram_0' because a signal with the same name was already created

The SRAM leaf buffers and their nets had one name, and so do the 278 buffers and nets of
the scan stitch's ``scan_en`` and ``test_mode`` trees, which also failed ``parasitics``
(282 nets). The clock tree stage now gives every net that shares its name with an
instance the suffix ``_net``, and names the SRAM leaves' nets ``clknet_sram_N``. equiv,
rtl, structure, crossings and parasitics passed from route 3 on.

Results
-------

=================================  ===========  ===========  ===========  ===========
figure                             route 1      route 2      route 3      route 4
=================================  ===========  ===========  ===========  ===========
setup slack SS (signoff)           +96.9 ps     +89.2 ps     +93.5 ps     +103.0 ps
hold slack FF (signoff)            +6.7 ps      +4.5 ps      +4.1 ps      +4.4 ps
setup SS / hold FF (flow)          +97.9 / 6.4  +74.1 / 3.1  +69.2 / 3.4  +77.5 / 3.1
clock skew (signoff)               17.7 ps      16.1 ps      18.9 ps      23.5 ps
clock slew at TT                   34.6 ps      35.9 ps      42.5 ps      36.8 ps
port register skew                 11.7 ps      10.0 ps      10.9 ps      12.0 ps
SRAM clocks from the mean, SS      +4 to +16    0 to +10     -7 to +13    -5 to +11 ps
cells (no taps, no fill)           24,268       23,100       23,085       22,770
hold cells                         4,916        3,488        3,605        3,231
SLVT share                         0.3%         0.3%         0.3%         0.2%
cell area                          3,607.8 um2  3,551.0 um2  3,544.6 um2  3,527.9 um2
utilization (cells, taps, SRAMs)   55.0%        54.5%        54.5%        54.4%
gcell edges over derated cap.      12           18           20           37
router markers                     4            4            4            4
static drop (signoff)              -            -            0.68%        0.23%
=================================  ===========  ===========  ===========  ===========

Setup and hold are met at SS, TT and FF in func and shift in every run. The slowest
mode is func; shift keeps over 8.8 ns of setup slack. Global routing ends with some gcell
edges over the capacity derated by 25% but none short of tracks, and detailed routing
starts only where every scene's setup slack is above -25 ps and hold above -10 ps.
Power at TT on the workload is 35.5 mW, 20 mW of it the SRAMs' stated 5 mW each.

On 8 threads route 4 took 12 s for the tree and repair, 11 s for the global route,
18 s for the detailed route and 5 s for fill, with at most 1.3 GB. The whole flow from
synthesis to views takes about 75 s. A whole signoff run took 9 minutes and 6.1 GB.

Pictures of the routed partition are ``build/channel/12_final.png`` (cells and signal
wires) and ``build/channel/12_final_clock.png`` (cells and the clock nets). They show the
logic packed into the central column between the SRAMs and along the west and south
edges, while the bands north of the SRAMs and south of the east column hold almost no
cells. The global router's tightest place is in the central column (110% of what
detailed routing can fill, 2.1% of the die above 100%).

Sign-off
--------

The whole run on route 4 (8 minutes 45 s, 6.1 GB) passed 22 checks: lock, design, size,
structure, equiv, rtl, crossings, placement, macros, grid, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions. routing is open
on its 4 markers, listed in ``signoff/pending``. bench, gatesim, coverage and mutants
failed on one run of the top's testbench, which is the top's RTL of that time::

   fail run/test=collisions: BENCH FAIL: DRAM pc0 cycle 4795: ACT to pc0 bank 6 (bg 1) 9 cycles after its precharge, tRP is 40

A bench-only run a quarter of an hour later, after the top's scheduler had changed,
passed all 11 runs, so those rows were taken off the pending list again. gatesim,
coverage and mutants were not run again after that change.

What failed or was not checked
------------------------------

* Routing, 4 markers (3 M4 spacing, 1 M4 short), the same in every run. The two SRAMs of
  each column abut, and the upper one's ``rd_out[0]`` pin lies 48 nm above the lower
  one's M4 obstruction, where the rule for wide metal asks 72 nm. No wire can reach that
  pin clean. The cure is a gap of one placement step (2.16 um) between the stacked SRAMs
  in the floorplan, which this flow leaves as it is.
* The SRAM has no layout in the platform, so the GDS holds an empty cell for it and
  signoff's decks take it as a black box. Its timing is a typical view with a 10%
  derate, so every path through it is an estimate, and so are power and drop.
* Hold at FF ends near 4 ps, below the 8 ps margin that the tree stage aims for, since the
  routed stages pad only what misses 3 ps. Flat timing across the hierarchy was not run.
* The Liberty views carried the SRAM view's nominal 0.70 V and 25 C in their headers at
  every corner; their tables were the corner's own. Commit 022cb7c gave each view its
  corner's conditions (``runs/top_route_12_views.rst``).
* The static drop feeds the supply over all 25 M6 pins of each net. The top lands on them
  with M6 to M9 stacks every 27.5 um along each strap, which was not modelled.

Route 5: a gap between the stacked SRAMs
----------------------------------------

Route 4's whole sign-off run (on commit 069912f, RTL of 297ccce, with the
error_log case) left only routing open, on four markers at the stacked SRAMs::

   fail rules/Metal_Spacing/M4: 3 ... VSS and _05367_ at 42.684 70.620 um ...
   fail rules/Short/M4: 1 ... _05367_ and inst:u_buffers.g_buffer[1].u_ram.u_macro at 42.714 70.620 um

Every other check of that run passed, coverage and mutants included (verdict
OPEN, with the two routing rows on the pending list). The upper SRAM of each
column abutted the lower one, so its lowest pin (``rd_out[0]``) lay 48 nm from
the lower SRAM's M4 obstruction, where wide metal needs 72 nm. The macro stage
now places the upper SRAM on the next 2.16 um grid step above the lower one
(0.72 um clear). Built into a scratch folder (``make channel-final
CHANNEL=build/channel_gap``, not kept), the router reported no violation:

==================  =============  ============================
figure              route 4        route 5 (flow figures)
==================  =============  ============================
router violations   4              0
setup, func SS      +103.0 ps      +92.0 ps
hold, func FF       +4.4 ps        +3.8 ps
utilization         54.4%          54.8%
==================  =============  ============================

Route 5's figures are the flow's own. A whole sign-off run on it has not been
made yet, and the top has not been rebuilt on it.

Route 6: outputs sized for the far row's crossing
-------------------------------------------------

The top's sign-off found 21 far-row partition outputs over the 320 ps slew
limit, each driving up to 44 fF of the top's M7 wire across the other row
while the partition had sized them for 6 fF. Both of the partition's SDCs (and
the sign-off port loads) now give the DRAM and SIMD outputs 50 fF. Route 6 is
route 5's floorplan with that load, built in ``build/channel`` (commit
2dd4d92, RTL of 297ccce). Its whole sign-off run (``signoff run
signoff/kamnik_channel.toml --record``) passed every check.

.. image:: images/channel_route_6.png
   :width: 400
   :alt: partition route 6: four staging SRAMs in two facing columns, logic between them

::

   SIGNOFF PASS kamnik_channel: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.11821 hold_slack_ns=0.004389 cell_area_um2=3583.2
   wire_length_um=2.6098e+05 power_mw=35.948 bench_read_gbps=102.4 bench_write_gbps=102.4

==================  =============  ============================
figure              route 4        route 6 (sign-off)
==================  =============  ============================
setup, SS           +103.0 ps      +118.2 ps
hold, FF            +4.4 ps        +4.4 ps
clock skew          23.5 ps        18.1 ps
clock slew          36.8 ps        32.0 ps
IR drop             0.23%          0.26%
cell area           3,527.9 um2    3,583.2 um2
routing             4 markers      0
verdict             OPEN           PASS
==================  =============  ============================

The run wrote its figures to ``runs/signoff.csv``. The DRC ran on 40 of the
die's 196 windows of 10 um, as the command does at this size; its 28,111
markers in the deck's stock rules are not judged.

The partition was built again from a clean ``build/`` with ``make
channel-final channel-views`` on 8 threads, and a second whole sign-off run on
that build gave the same figures to the last digit.

Route 7: supply pins for the top's via stacks
---------------------------------------------

The top's drop analysis feeds the partition at the middle of each M6 supply
pin, and each via stack from the top's M9 to a 0.288 um pin took two rows of
cuts, about 3.1 ohm, which alone dropped 1.3% at the top
(``runs/top_route_4.rst``). Route 7 widens the partition's M6 straps, which are
its supply pins, to 0.576 um, and changes nothing else (commit ebfb5a2, RTL of
297ccce). M6 carried 18% of its tracks in signal wires on route 6, and the
wider straps take another 11%.

A whole sign-off run on route 7 passed every check but ``record``, whose
figures had moved from route 6's (power 35.01 mW against 35.95 mW recorded,
and a longer bench after the recovery change): setup +123.0 ps, hold +5.0 ps,
IR drop 0.223%, clock skew 28.8 ps.

Route 8: outputs sized for 60 fF
--------------------------------

The top's fourth route left one far-row wire (``port_net1168``, 46 fF over
150 um of M7) reaching its port buffer at 342.7 ps against the 320 ps slew
limit at SS: the wire's resistance slows the edge at its far end beyond what
the partition's lumped 50 fF load allowed for. Route 8 loads the DRAM and SIMD
outputs with 60 fF in both SDCs and in the sign-off port loads (commit 130f538,
RTL of 297ccce), and its output buffers went from BUFx4 (570 of 643) to BUFx5
(572).

.. image:: images/channel_route_8.png
   :width: 400
   :alt: partition route 8

Its whole sign-off run, with ``--record``, passed::

   SIGNOFF PASS kamnik_channel: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.12028 hold_slack_ns=0.003563 cell_area_um2=3587.5
   wire_length_um=2.6331e+05 power_mw=35.163 bench_cycles=7875

==================  ==================  ==================  ==================
figure              route 6             route 7             route 8
==================  ==================  ==================  ==================
M6 supply straps    0.288 um            0.576 um            0.576 um
output load         50 fF               50 fF               60 fF
setup, SS           +118.2 ps           +123.0 ps           +120.3 ps
hold, FF            +4.4 ps             +5.0 ps             +3.6 ps
clock skew          18.1 ps             28.8 ps             18.4 ps
IR drop             0.26%               0.223%              0.223%
power               35.95 mW            35.01 mW            35.16 mW
cell area           3,583.2 um2         3,559.9 um2         3,587.5 um2
verdict             PASS                FAIL (record only)  PASS
==================  ==================  ==================  ==================

The bench's 7,875 cycles (6,709 before) come from the longer recovery after
core reset of commit e49cac2, which every case runs through.

A second whole run on route 8, after the bench gained its directed tests for
surviving mutants (commit 96a8b9b), passed again with the same figures
(``SIGNOFF PASS kamnik_channel: 27 passed``).
