Release 1.0: both revisions at the release bars
===============================================

``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` ran in a fresh clone of
commit 0f907f1, placed beside the project's home so that the lock check had
the specification's limits to compare with, and with an empty ``build/``
folder on a machine that had been set up anew. It rebuilt every level of
both revisions from RTL to GDS, the exclusion revision's ECO included, ran
``signoff run --release`` on the partition, the top and the revision's top,
and the own checks after each top. At the release bars nothing may stand in
``signoff/pending``, and nothing did.

The build took 37 minutes: the partition reached its GDS in 2 minutes, the
top in 16 and the ECO in 27, and the rest went on the final timing sessions.
The partition's sign-off took 17 minutes. The top's took 127. The router's
check of the routed top runs its sub-tiles one after another and ran alone
for the last 28; other jobs ran on the machine for most of it (a CI run, bench and
mutant runs, and a rebuild of the working tree), with a load average of 8 to
12 on 15 cores.

Every rebuilt database equals the working tree's byte for byte. ``sha256sum``
gives the same digest in the clone and in the working tree (rebuilt at commit
a5ab094 and again at 138a633) for both levels' and the ECO's DEF and GDS, the
partition's FF view and both synthesized top netlists. The ECO's DEF also
keeps the digest that its first run recorded (``e1e08be6...``), so the
layouts of ``runs/top_route_12.rst`` and ``runs/top_eco_1.rst`` (pictures
``runs/images/top_route_12.png`` and ``runs/images/top_eco_1.png``) are the
ones signed off here.

Results
-------

::

   SIGNOFF PASS kamnik_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kamnik_dma: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT TIMING PASS
   CLOCK SKEW PASS: limit 100 ps
   scan_shift_channel: SCAN PASS
   scan_shift_dma: SCAN PASS
   kamnik_dma_netlist: RESET PASS
   VT SHARE PASS
   IR SUM PASS
   SIGNOFF PASS kamnik_dma_eco: 31 passed; not applicable: antenna, rebuilt, faults
   pin order: the revision's pins equal the base's on every edge
   eco cells: 67 added and 0 moved, 67 in all (at most 300)
   EQUIVALENT (exit 0)

``make signoff`` ended with exit status 0 after 308 minutes.

Lines from the top's report::

   PASS  ir           2 of 2 items passed, 7348 s
         drop/VDD 1.2204 % (at most 1.5), 8.54 mV at u_log.u_ram.u_macro (388.816, 213.744)
         drop/VSS 1.1881 % (at most 1.5), 8.32 mV at hold7329 (525.258, 2.16)
   PASS  goals        die_area_um2 1.717e+05 (at least 1.68e+05, at most 1.75e+05)

=============================  ====================  ====================  ====================
figure                         kamnik_channel        kamnik_dma            kamnik_dma_eco
=============================  ====================  ====================  ====================
verdict at the release bars    PASS (29)             PASS (30)             PASS (31)
die_area_um2 (goal)            18,635.5              171,696               171,696
setup at SS                    +120.3 ps             +85.5 ps              +83.8 ps
hold at FF                     +3.6 ps               +4.8 ps               +4.5 ps
static drop VDD / VSS          0.22%                 1.22% / 1.19%         1.22% / 1.19%
power (TT, workload)           35.16 mW              151.76 mW             151.77 mW
mutants caught, all / control  29 of 30 / 19 of 20   26 of 30 / 19 of 20   27 of 30 / 19 of 20
line and branch coverage       100% / 100%           100% / 100%           100% / 100%
bench throughput               102.4 GB/s            102.4 GB/s            102.4 GB/s
sign-off run time (8 jobs)     17 min                127 min               123 min
=============================  ====================  ====================  ====================

The base's own checks: flat timing +44.3 ps setup at SS and +2.5 ps hold at
FF, skew within 100 ps, all eleven chains of the top and both of the
partition shift, no control output unknown after reset at either level in
RTL or netlist, the SLVT share and the summed drop within their limits, and
the loop per partition as ``doc/floorplan.rst`` gives it (command side +280.2
ps and event side +226.2 ps in ``u_channel0``, the worst).

The revision's run at the release bars passed with 31 checks, the lock and
the [frozen] check among them. Its frozen figures are 67 cells added, none
removed or moved, and no change to the clock tree, ports, pins, pin order or
outline. Its own checks passed: flat timing +37.8 ps setup at SS and +2.0 ps
hold at FF, with the loop's command side at +279.7 ps and event side at
+227.1 ps in ``u_channel0``; skew; all chains shift, chain 8 with 911
flops; no unknown control output after reset; SLVT 0.67% (741 of 110,916
cells); the summed drop; the pin order equal to the base's; 67 cells against
300; and the patched netlist equivalent to the patched RTL. Its sign-off
took 123 minutes, again mostly the routing check's sub-tiles.

The top's mutant check passed with 26 of 30, exactly its bar. The draw's
``command_scheduler.sv`` and ``clock_gate.sv`` mutants (2 and 15), which
earlier runs of the check replaced by proof, survived here and count against
the bar. ``tb/README.rst`` argues both equivalent.

Later commits
-------------

The release clone stood at 0f907f1. The commits after it change no layout:
the router's own commands moved into hooks (a5ab094, with the rebuild above),
the bench now fails on a missing case file (1c858d6), the revision's bench
has the ``exclude_overflow`` case and compares every retirement with the
model's list (0fa3c5b), and documents. The bench, coverage and mutant checks
ran again on those benches: ``signoff run signoff/kamnik_dma.toml --only
lock,design,bench`` and ``--only mutants`` at commit 1c858d6 (16 of 16; 26 of
30 and 19 of 20), the same on ``kamnik_channel.toml`` for the bench (15 of
15), and ``signoff run signoff/kamnik_dma_eco.toml --only
lock,design,bench,coverage,mutants`` at commit eb5eb98 (18 cases in 12 runs,
16 of 16; coverage 100% of lines and branches; 27 of 30 and 19 of 20). A CI
run of a clean clone of 138a633 passed (``.ci/README.rst``).

What was not checked
--------------------

The clean clone's run is of commit 0f907f1, whose benches lack the two
changes above. Their whole sign-off at the release bars was not repeated;
only the function checks listed above ran on them.
