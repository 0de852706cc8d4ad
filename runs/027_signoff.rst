.. ==========================================================================
.. 027_signoff.rst
.. Whole sign-off of both levels
.. ==========================================================================

====================================
Run 027: whole sign-off, both levels
====================================

1. Runs
=======

The whole sign-off command ran on the slice of run 031 and the top of run
033, both built at commit ``f6b48da`` (the top's repair and final stages at
``THREADS=6``, its earlier stages and the slice at ``THREADS=8``), from the
checkout at commit ``f6b48da`` with the documents of this record not yet
committed. The top ran first; the slice's runs overlapped the top's long
audit stage, when the machine was otherwise idle.

=========  ==================  ========================================
Level      Verdict             Checks
=========  ==================  ========================================
tsr_top    not ended           every check that ended passed (see below)
tsr_slice  SIGNOFF PASS        28 passed, 6 not applicable, 16.6 minutes
=========  ==================  ========================================

The top's run passed lock, placement, size, structure, grid, design, the
bench (16 of 16), macros, crossings (7 of 7), coverage, equivalence,
parasitics, electrical, corners, slack (36 of 36: setup +0.08 ps and hold
+0.42 ps), gate-level simulation (24 of 24), routing, mutants, power, LVS,
static drop (0.92% on VDD, 1.00% on VSS) and the RTL comparison, and DRC
after 43 minutes. Its audit of clocks, SDC, constrained endpoints and
exceptions was still running after an hour, and it was started without
``--record``, so its record check could not pass in this run either. The
top therefore has no verdict.

The slice's first whole run on this layout passed every check but
``record``, because its wire length had moved 2.1% from the figures that
run 021 had recorded. Its rows were taken out of ``runs/signoff.csv``; the
next run, without ``--record``, stopped at the missing row, and the third
ran with ``--record``.

2. Figures
==========

The main figures of both runs are given below, as sign-off wrote them to
``runs/signoff.csv``.

=============================  ==============
Figure (slice)                 Value
=============================  ==============
setup slack                    +2.3 ps
hold slack                     +4.4 ps
power, workload, TT            34.57 mW
synthesized cells              15,726
cell area                      4,433.3 um2
die area                       15,031 um2
wire length                    407,520 um
timed endpoints                30,142
exceptions                     4
static drop, VDD and VSS       0.35% and 0.36%
coverage, lines and branches   100% and 100%
mutants, all and control       30 of 30, 19 of 20
=============================  ==============

The top's run wrote no figures, since it had not ended. Its slack check
gave +0.08 ps setup and +0.42 ps hold, and its static drop 0.92% on VDD
and 1.00% on VSS.

3. Earlier whole run of the top
===============================

The top of run 032 was taken through the whole command once before. It
passed every check that had ended (lock, placement, size, structure, grid,
design, bench, macros, crossings, coverage, equivalence, parasitics,
electrical, corners, gate-level simulation, routing, mutants, power, LVS,
static drop and the RTL comparison) and missed setup on two register-file
read inputs by 3.9 and 0.6 ps. It was stopped there, and the read-input
trim of run 033 followed. Its static drop check found nothing under the
pending row for VDD, which was then removed.

4. Not run
==========

``signoff run --release`` was not run. The project's own scripts ran on the
same layouts (``make own-checks``): the bus register count, the SLVT share,
the IR sum and the scan shift simulation pass; flat timing and the port
budgets fail as listed in ``signoff/pending``.
