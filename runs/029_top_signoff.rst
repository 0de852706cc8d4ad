.. ==========================================================================
.. 029_top_signoff.rst
.. Whole sign-off of the top, release runs, and run 034
.. ==========================================================================

=====================================================
Record 029: the top signs off; release runs; run 034
=====================================================

1. The top's whole run
======================

``signoff run signoff/tsr_top.toml --record`` (signoff 1.6d) ran on the top
of run 033 and the slice of run 031, both built at commit ``f6b48da``,
from the checkout at ``46a9978``. Nothing that the run reads changed while
it ran: the commits made beside it changed the flow gate's timer, the CI
script, documents and the wording of two rows of ``signoff/pending``, and
removed two flow-gate rows from it. It took 1 hour 44 minutes, most of it in
the audit of clocks, SDC, constrained endpoints and exceptions, which
reads every port of the top twice. The machine ran layout and timing
experiments and one CI run beside it.

Verdict: **SIGNOFF PASS tsr_top: 29 passed; not applicable: frozen,
antenna, rebuilt, faults, record.** The record check wrote the top's
figures to ``runs/signoff.csv``, where the top had no row before.

============  ========  ======  ====================================================
Check         Items     Ended   Remark
============  ========  ======  ====================================================
lock          2 of 2    0 s
placement     4 of 4    55 s
size          2 of 2    73 s    cells inside the slices are not counted
structure     7 of 7    82 s    16 latches, 13 constant outputs, 27 unread inputs
                                listed
design        14 of 14  124 s
grid          7 of 7    127 s
bench         16 of 16  169 s
macros        7 of 7    214 s
crossings     7 of 7    247 s   mode shift not searched; ``static/scan_in*``
                                listed with a reason
coverage      3 of 3    254 s   lines 100%, branches 99.2% (two branches of
                                ``rtl/top/tsr_reset.sv`` not covered)
equiv         6 of 6    256 s   compared with ``scan_en`` = 0
parasitics    3 of 3    328 s
electrical    13 of 13  330 s
slack         36 of 36  337 s   timed on the slice's views, not flat
corners       11 of 11  338 s
gatesim       24 of 24  560 s
mutants       2 of 2    766 s   30 of 30 and 19 of 20; survivor 106 (section 3)
power         4 of 4    813 s   the slices count with 34.57 mW each
routing       6 of 6    875 s
lvs           7 of 7    1013 s  metal and vias traced to the cells' pins; the
                                slices are not checked inside
ir            2 of 2    1051 s  0.918% on VDD, 0.999% on VSS, at slice 7
rtl           7 of 7    1414 s  1 of 55,744 compare points on 20,000 random
                                cycles
drc           3 of 3    2426 s  320 of 1596 windows
exceptions    3 of 3    6206 s  the station false path needs the project's
                                assertion (``station_blocks_feed``)
clocks        16 of 16  6206 s
constrained   19 of 19  6207 s  the resets are bounded by ``set_max_delay``
sdc           21 of 21  6214 s
levels        1 of 1    0 s     the slice's whole run of record 027 passed
goals         2 of 2    0 s     16 wave cycles (at most 16.1); die area at
                                its frozen 154,176 um2
============  ========  ======  ====================================================

2. Figures
==========

As the run wrote them to ``runs/signoff.csv``:

=============================  ==============
Figure (top)                   Value
=============================  ==============
setup slack                    +0.08 ps
hold slack                     +0.42 ps
power, workload, TT            301.2 mW
synthesized cells (top)        35,523
cell area (top)                8,592.4 um2
die area                       154,176 um2
wire length                    479,280 um
timed endpoints                83,091
exceptions                     12 (3,770 endpoints)
=============================  ==============

3. Mutants
==========

Of the two control mutants of the slot table that survived the top's run
of record 027, the new bench run ``test=slot_counts`` (``f273631``) now
catches 96. Mutant 106, ``write_valid`` stuck at 1 in the return count of
the slot reserved as the next free one, survives again. The take reloads
that count before any use, and no port-level test was found that tells it
apart; it stays listed.

4. Run 034: the abstract's pin wires
====================================

To clear the router's 8 markers beside ``rf_wr_data[159]`` of each slice,
the slice abstract was written in a scratch copy of the repository with
exact edge shapes (``write_abstract_lef -bloat_factor 0``) and a script
that moves every obstruction shape that overlaps one signal pin alone,
and runs on at the pin's width, into that pin. 2,880 shapes moved into
2,880 pins, and the views' Liberty files came out unchanged. The top was
rebuilt on it from the floorplan at ``THREADS=8`` (8.7 minutes).

=====================  ================  ==================
Figure                 Run 033           Run 034
=====================  ================  ==================
router markers         8                 0
setup at SS (gate)     +0.1 ps           -11.2 ps
hold at FF (gate)      +0.4 ps           -6.1 ps
=====================  ================  ==================

Both misses are on register-file reads of slices 6 and 7. The slices'
clock arrivals came out of routing spread from -18 to +32 ps about their
balance point, against -7 to +10 ps in run 033, and the balancing step,
which moves a slice by buffers of about 17 ps, left slices 6 and 7 off.
The clock tree itself came out different: in run 033 slice 7 hangs on a
94 um leaf net that runs up the M7 spine, in run 034 on a leaf buffer
beside it, and slices 1 to 3 carry other delay buffers. Why the new
abstract changed the tree was not found. Slice 7 misses both setup (up to
11.2 ps) and hold (up to 6.1 ps) on its read inputs, on different bits, so
moving that slice's clock alone cannot mend it: the read paths' spread
exceeds the window of 1 to 7 ps between their checks (design review C8),
and the repair trimmed 104 read-input hold buffers where run 033 trimmed
21. Run 034 was not taken, and nothing of it was committed; the markers'
row stays open with it as the third attempt.

5. Run 035: a request band of eight rows
========================================

The port-budget script reads the request crossing 100.8 ps on
``req_in[395]`` against its 100 ps budget, where the bus cells stand up to
3.19 um from their pins in the crowded middle of the request band. The
slice was rebuilt from the floorplan in a scratch copy at commit
``2ee9cc7`` with ``request_band_rows`` at 8 in place of 7 (2.6 minutes at
``THREADS=8``). The farthest bus cell then stood 2.05 um from its pin.

==========================  ============  ============
Figure                      Run 031       Run 035
==========================  ============  ============
request crossing, worst     100.8 ps      99.0 ps
station                     115.1 ps      85.8 ps
mean clock insertion        206.0 ps      225.1 ps
``slice_id`` ports pathed   3 of 3        2 of 3
setup at SS (flow gate)     +2.3 ps       -2.6 ps
hold at FF (flow gate)      +4.4 ps       +5.2 ps
==========================  ============  ============

The crossing met its budget, but the clock insertion broke its 210 ps
budget, ``slice_id[1]`` was left without a timed path, and setup missed,
and each of those would move the top as well. Why the band's eighth row
moved the clock tree was not looked into. Run 035 was not taken, and
nothing of it was committed; it is the port-budget row's third attempt.

6. Release runs
===============

With both levels signed off, ``signoff run --release`` (the release bars,
under which an open item of the command fails) ran on each level on the
same layouts, one after the other, each with its own output folder, from
the checkouts at ``3cbcf14`` (slice) and ``7d10f88`` (top). The project's
own rows in ``signoff/pending`` (flat timing, the router markers, the port
budgets) are not items of the command.

=========  =====================================================  ============
Level      Verdict                                                Time
=========  =====================================================  ============
tsr_slice  SIGNOFF PASS, 29 passed (record among them)            13.5 minutes
tsr_top    SIGNOFF PASS, 30 passed (record among them)            1 hour 52
                                                                  minutes
=========  =====================================================  ============

Both compared their figures with ``runs/signoff.csv`` (16 of 16 within 2%
at each level). The top's run shared the machine with one CI run and
the slice of run 035 for part of its time.

