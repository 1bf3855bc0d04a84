Exclusion revision, ECO 1: the change on the base's routed top
==============================================================

The bank-group exclusion revision (``doc/specification.rst``, *Bank-group
exclusion revision*) is a scripted ECO on the base's routed top of route 12,
frozen at commit 83f6269. ``eco/exclusion_rtl.patch`` adds ``group_exclusion``
(four registers) and masks the group enables at the job engine. ``make
eco-final`` applies the patch to a copy under ``build/eco/src``, synthesizes
the patched top with the base's script (8,495 cells, the base's register
names and four new ones), and runs ``flow/eco.tcl`` on
``build/top_layout/12_final.odb``. The stage takes 44 s on 8 threads.

.. image:: images/top_eco_1_centre.png
   :width: 800
   :alt: the centre region of the revision's top, the new cells highlighted

The picture is ``build/eco/12_final_eco.png`` (``flow/eco_images.tcl``),
scaled: the new cells are highlighted, most of them in the issue loop's
region beside the scheduler, the decode of the configuration packet near the
ingress registers at the top of the picture.

What the stage does
-------------------

* The four registers' fan-in cones come from the patched netlist
  (``scripts/eco_cones.py``): 55 gates, whose inputs are the base's ingress
  registers, ``u_reset.core_reset_n`` and the four partitions' error pins. An
  input that the base carries across the die through buffers is taken at the
  buffer nearest the scheduler.
* Each group enable's ``QN`` keeps its own hold logic and its scan load, and
  its loads in the dispatch logic move to ``QN OR excluded`` (an inverter and
  an OR2 a group, 8 cells).
* The four registers are scan flops on the clock leaf ``clknet_leaf_28_clk`` of
  ``u_engine.u_scheduler.column_pointer[0]`` and go into chain 8 just ahead of
  it (907 to 911 flip-flops); the stage writes the revision's chain table.
* Every new cell starts at the mean of the pins that it connects to, clear of
  the partitions and SRAMs, joins the issue loop's region where it starts in
  it, and is legalized with every other cell locked. Fill makes way and comes
  back after routing.
* Global and detailed routing run incrementally on the 107 nets whose pins
  changed, and the change's paths are timed. Repair would run only where a
  path of the change missed its margin (8 ps hold, 10 ps setup); none did.

The trials before this one
--------------------------

==========================================  ===================  ==============================
trial                                       result               cause and fix
==========================================  ===================  ==============================
cells at the mean of connected instances,   -496.4 ps setup at   the mean fell inside
fill cleared 4 um round each                SS (final timing),   partitions and in the loop's
                                            a cell moved 108.9   region, and the legalizer put
                                            um, 22,149 fillers   cells 100 um away with 98 fF
                                            removed              unbuffered wires: pins'
                                                                 places, inputs tapped near
                                                                 the scheduler, region group
pins' places, fill cleared 1.5 and 3 um     cells moved up to    the issue loop's region keeps
                                            48 um                non-members out: new cells
                                                                 join its group
this run                                    no cell moved over   
                                            3 um
==========================================  ===================  ==============================

A ``--only frozen`` run on the first trial counted 67 cells added and none
moved, removed or resized, and no change to the clock tree but its four new
sinks: fill does not count, so the stage now takes all of it away and puts
it back.

Results
-------

Timing of the change and of the whole top, before and after (final timing
stage, ``12_final_timing.txt``, which reads the functional mode as sign-off
does, ``runs/top_route_12_correlation.rst``):

===============================  ============  ===============
figure                           base          revision
===============================  ============  ===============
func SS setup / hold (ps)        85.5 / 30.7   83.8 / 29.2
func FF setup / hold (ps)        250.7 / 4.8   250.2 / 4.5
change's paths, SS setup         --            +364.0 ps
change's paths, FF hold          --            +21.1 ps
flat SS setup, FF hold (ps)      44.3 / 2.5    37.8 / 2.0
cells added, logic gates         --            67, 63
cells in the loop's window       62.4%         62.6%
===============================  ============  ===============

The flat SS setup moved on a base path (``u_engine.g_group[3].u_queue.bank[7]``
to ``scan_out[8]``, functional mode), whose wires the router moved among the
967 nets that sign-off counts as rerouted.

The issue loop per partition, worst setup path of each side at SS from the
flat check (``make loop-wires`` on both tops): no path changed by more than
4.2 ps, because no gate of the change is on the loop.

=========  ========  ===========  ===========
partition  side      base (ps)    revision
=========  ========  ===========  ===========
pc0        command   280.2        279.7
pc0        events    226.2        227.1
pc1        command   493.6        493.3
pc1        events    486.4        485.9
pc2        command   363.2        359.0
pc2        events    312.1        310.6
pc3        command   537.7        535.9
pc3        events    469.8        469.3
=========  ========  ===========  ===========

The revision's own checks (``make eco-own-checks``) passed on this layout:
floorplan (window 62.6%), flat timing at SS and FF in both modes with the
loop met, skew, scan shift through all eleven chains (chain 8 at 911), the
four-state reset on the patched RTL and on the netlist, SLVT share (0.67%),
pin order equal to the base's, and equivalence of the patched netlist with the
patched RTL.

Sign-off
--------

The revision's whole run (``signoff run signoff/kamnik_dma_eco.toml --record
-j 10``, 62 min, commit 684871e, with the partition's run of route 8) passed
every check, and wrote the revision's rows of ``runs/signoff.csv``::

   PASS  frozen       6 of 6 items passed, 255 s
   PASS  bench        16 of 16 items passed, 144 s
   PASS  slack        36 of 36 items passed, 2735 s
   PASS  ir           2 of 2 items passed, 2496 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=2229.1 power_mw=151.77 setup_slack_ns=0.08381 hold_slack_ns=0.004525 ...
   SIGNOFF PASS kamnik_dma_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check counts 67 cells added and none removed, resized or moved,
500 nets rerouted, and no change to the clock tree (but its four new sinks,
which ``except`` lists), the ports, the pins, their order or the outline.
Setup at SS (+83.8 ps) and hold at FF (+4.5 ps) equal the final timing
stage's figures. The drop reads 1.22% (VDD) and 1.19% (VSS), and ``make
ir-sum`` on the revision 1.44% and 1.41%; ``make eco-cells`` reads 67 cells in
all against 300. The bench ran the 17 cases in twelve runs; the mutant check
passed with the base's four survivors (``tb/README.rst``). The record check had
no rows of the revision to compare with yet.
