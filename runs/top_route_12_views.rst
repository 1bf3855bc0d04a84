Both levels again: corner conditions in the views, and the model-compared log and streams
=========================================================================================

The layouts are those of partition route 8 and top route 12. Two inputs of
sign-off changed on commit 4e522c6, so both levels were run whole again.

* The partition's Liberty views said 0.70 V and 25 C at every corner, the
  typical SRAM view's conditions, because the view writer takes the nominal
  conditions from the last library read. The view sessions now read a cell
  library first and last, and the SS and FF views say 0.63 V, 100 C and
  0.77 V, 0 C. Their tables did not change (``diff`` shows the three header
  lines only). ``make top-final`` on 8 threads then rebuilt the top from
  synthesis in 3 min 32 s, with the same synthesized netlist, DEF and GDS.
* The bench compares both SIMD handshakes of every pseudo-channel in every
  cycle, and every LOG_READ, with the reference model, and the ``error_log``
  case now fills the log and loses reports (``tests/cases/README.rst``).

.. image:: images/top_route_12.png
   :width: 800
   :alt: the routed top of route 12: four partitions in two rows, the issue loop north of the TSV keep-out

The layout is unchanged, so the picture is route 12's.

Results
-------

The partition's whole run (6 jobs) and then the top's (12 jobs, 58 minutes)
both passed::

   SIGNOFF PASS kamnik_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kamnik_dma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   drop/VDD pass 1.2204 % (at most 1.5), 8.54 mV at u_log.u_ram.u_macro (388.816, 213.744)
   drop/VSS pass 1.1881 % (at most 1.5), 8.32 mV at hold7329 (525.258, 2.16)
   hold/func/FF 0.004818 ns (at least 0), desc_data[18] to u_queue.ingress_data[18]$_DFF_P_/D

=====================================  ===================  ===================
figure                                 before (0629bec)     after (4e522c6)
=====================================  ===================  ===================
top setup / hold slack                 +85.5 / +4.8 ps      +85.5 / +4.8 ps
top drop VDD / VSS                     1.22% / 1.19%        1.22% / 1.19%
power at TT, workload                  151.76 mW            151.76 mW
partition setup / hold slack           +120.3 / +3.6 ps     +120.3 / +3.6 ps
bench runs                             12 pass              12 pass
mutant survivors, partition            11, 106              11, 106
mutant survivors, top                  8, 23, 96            8, 23, 96
=====================================  ===================  ===================

Every figure that the runs write to ``runs/signoff.csv`` came out as before,
so the file did not change. The new comparisons killed none of the surviving
mutants, since each of them is argued equivalent under legal use or changes
only ``dram_wdata`` outside write bursts (``tb/README.rst``).

``make own-checks`` passed afterwards. Of its layout sessions only the top's
search for unconstrained endpoints ran again, since it reads the partition's
slow view. The flat timing sessions kept their reports, because none of their
inputs changed, and the checks read them as before (flat SS setup +44.3 ps,
FF hold +2.5 ps). The floorplan, skew, scan shift, reset, SLVT and summed
drop checks ran in full.

A third input changed on commit 9defb1f: the bench compares the data of every
operand beat with the reference model (``operands.hex``). Both levels were run
whole once more, the partition (6 jobs) beside a clean-clone CI run and then
the top (12 jobs, 60 minutes), and both passed with every recorded figure and
every survivor as above::

   SIGNOFF PASS kamnik_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kamnik_dma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
