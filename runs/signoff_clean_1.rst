make signoff from a clean checkout, base at netlist freeze
==========================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 214c246 (the
netlist freeze of 83f6269 declared), with an empty ``build/`` folder: both
levels from RTL to GDS, ``signoff run`` on the partition and then on the
top, and ``make -k own-checks``. The die_area_um2 goals of the
specification's limits were in for the first time.

What happened
-------------

The first attempt rebuilt both levels and passed the partition's sign-off,
but the top's sign-off process was killed by the kernel for want of memory
(``Out of memory: Killed process ... python3``, 19 GB resident) after its
mutant check, while other jobs ran on the machine: an ECO trial, its timing
sessions and a bench build. The own checks then failed on the missing top
report (``ir-sum``). The second attempt ran ``make signoff`` again in the same
clone, with the machine otherwise quiet: the layouts were up to date, so make
went straight to both sign-off runs and the own checks. It passed, in 67 min
(4,019 s).

From the empty folder, synthesis to the top's GDS took 6 minutes, and to the
top's final timing 10 minutes on 8 threads. The rebuilt databases equal the
earlier ones byte for byte: ``sha256sum`` gives the same digest for both
levels' DEF and GDS, the partition's FF view and the top's synthesized netlist
in the clone and in the working build of route 8 and route 12.

Results
-------

::

   SIGNOFF PASS kamnik_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kamnik_dma: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLAT TIMING PASS
   CLOCK SKEW PASS: limit 100 ps
   scan_shift_channel: SCAN PASS
   scan_shift_dma: SCAN PASS
   VT SHARE PASS
   IR SUM PASS

=============================  ========================  ========================
figure                         kamnik_channel            kamnik_dma
=============================  ========================  ========================
die_area_um2 (goal)            18,635.5 (18,000 to       171,696 (168,000 to
                               19,300)                   175,000)
setup at SS                    +120.3 ps                 +85.5 ps
hold at FF                     +3.6 ps                   +4.8 ps
static drop VDD / VSS          0.218% / 0.223%           1.220% / 1.188%
power (TT, workload)           35.16 mW                  151.76 mW
bench throughput               102.4 GB/s each way       102.4 GB/s each way
sign-off run time (8 jobs)     7.5 min                   58 min
=============================  ========================  ========================

The own checks: flat timing +44.3 ps setup at SS and +2.5 ps hold at FF,
skew within 100 ps, every scan chain shifts, no control output unknown after
reset at both levels, SLVT 0.67%, summed drop 1.44% (VDD) and 1.41% (VSS),
and the loop per partition as ``doc/floorplan.rst`` gives it.

What was not checked
--------------------

The clone stood outside the working tree's parent, so ``signoff run`` found no
``../shared/lock`` and marked the lock check not applicable; the lock was
compared in the working tree instead (``signoff lock``: ``LOCK PASS``, 0 of 2
locked files missing or changed).
``signoff/pending`` was empty and stays so.
