.. ==========================================================================
.. 032_read_window_and_abstract.rst
.. Runs 039 to 042: the read-input window, the write outputs, the abstract
.. ==========================================================================

=======================================================================================
Record 032: the read-input window, the write outputs and the abstract (runs 039 to 042)
=======================================================================================

1. Why the read-input window was narrow
=======================================

The layouts of runs 031 (slice) and 033 (top) were timed path by path in
the layout tool on their final databases and extracted parasitics, one
corner a session. A register-file read input is timed at the top from the
register-file budget (482 ps outside, held at 0 ps for hold) to the slice
pin, where the slice's view gives its setup and hold, and the window of a
pin is its setup slack at SS plus twice its hold slack at FF. For
``rf_rd_data[1737]`` (slice 6, bit 201), with the slice's part timed in the
slice alone:

===========================================  ===========  ===========
Figure (ps)                                  SS (setup)   FF (hold)
===========================================  ===========  ===========
reference register's clock arrival           542.1 late   322.4 early
slice clock pin                              303.1 early  238.8 late
slice pin to the capture register            180.4 early  131.0 late
capture register against the reference       -58.6        +47.4
top's input buffer and hold buffer           36.9         17.9
the slice's three buffers to the register    110.1        44.6
slack                                        +4.9         +0.5
===========================================  ===========  ===========

Two causes stand out:

- The port budgets hang on the register nearest the mean clock arrival,
  a top register about 540 ps down the tree at SS. With 5% derate on both
  clock paths, and no reconvergence pessimism removed on a budget's
  reference register (the reports show 0.0), the capture register sits
  58.6 ps before the reference at SS and 47.4 ps after it at FF, where
  without derate the two differ by about 7 and 13 ps. This is the price of
  the specification's 5% OCV on a 500 ps clock; it was not changed.
- The slice's port buffer (``BUFx4_R``) and its two hold buffers
  (``BUFx2_R``, ``BUFx4_R``) are RVT, whose delay at SS is about 2.5 times
  that at FF with the derates. Each ps of hold that they give at FF costs
  2.5 ps of setup at SS, against about 2.0 for an SLVT buffer.

A probe on a copy of the routed slice swapped every buffer behind the 256
read inputs for its SLVT twin (741 cells, same footprint and pins, no wire
moved): ``rf_rd_data[201]`` arrived 49.2 ps earlier at SS and 10.6 ps
earlier at FF. Since the top repairs hold on those inputs with SLVT buffers
alone, about 49 - 2.0 x 10.6 = 28 ps of the difference stays in the window.

2. The write outputs on the stricter reading
============================================

On the slice of run 031 the layout tool, which times an output budget
against its reference register's early clock arrival, read
``rf_wr_data[243]`` at -15.1 ps and eleven more write data outputs below 0;
sign-off, on the late arrival, passed them, and flat timing failed on the
same path in slice 6 (-15.5 ps, record 030). The path runs from an
``SDFHx2`` register (74.2 ps from clock to QN) through an ``INVx3`` that
drives the long wire to the port band (40.6 ps at 18.3 fF) into the port
buffer (``BUFx6f``, 47.3 ps). On the routed wires, one cell changed at a
time: ``INVx6`` -2.9 ps, port buffer ``BUFx10`` -18.5 ps, register
``SDFHx3`` about 3 ps worse than ``SDFHx2``, and register ``SDFHx4``
+12.4 ps.

3. Changes
==========

Each is a commit of its own:

- ``f7c9cbf``, ``065060b``: the placement and abstract steps call hooks in
  ``tools/``, which hold the layout tool's own options; stages are redone
  when the hooks change.
- ``f3afc2d``: the slice's ECO session reads sign-off's extraction of the
  routed DEF and resolves the constraints on it. On its own estimate it
  hung the budgets on a register 4 ps later than the final stage's, and
  read ``rf_wr_data[248]`` at +0.4 ps where the final stage read -4.5 ps.
- ``f5e2e24``: each read input's buffers take their SLVT twins, from the
  port on, while the slice's own hold keeps the 5 ps ECO margin; 676
  buffers were swapped, and 65 inputs kept one or more of their buffers.
- ``f7756da``: the outputs are closed on the early reading. Behind an SLVT
  port buffer the ECO tries the buffer's next size and each larger size of
  the launching register and takes the best, with a 10 ps margin at output
  ports; 16 cells were resized (13 registers to ``SDFHx4``, 3 port
  buffers to ``BUFx6f``). The 10 ps given
  back at output ports since run 031 are no longer given back.
- ``ce896b8``, ``87614a3``: the slice abstract (section 5).

4. Runs
=======

Both levels were rebuilt from synthesis at ``THREADS=8``; a full pass of
slice, views and top took about 11 minutes. Slack is from the flow gate
(OpenROAD's timer, setup at SS, hold at FF) and the window from the layout
tool's final sessions, per slice, as the least over its 256 read inputs.

=====  ==================================  ========  ========  =======  ====================
Run    Change                              Setup     Hold      Markers  Read window per slice
=====  ==================================  ========  ========  =======  ====================
033    release 1.0 layouts                 +0.1      +0.4      8        0.6 to 9.9
039    the slice ECO of ``f3afc2d`` to     +3.1 (a)  +2.9 (a)  8        21.9 to 34.0
       ``f7756da``
040    039 and the abstract of             +3.2      +4.5      0        22.9 to 31.2
       ``ce896b8``
041    040 and the request input buffer    -3.1      +1.9      0        9.0 to 30.4
       ECO (section 6), not kept
042    040 with V4 closed over the         +4.0      +3.8      0        20.1 to 28.7
       abstract's edge band (``87614a3``)
=====  ==================================  ========  ========  =======  ====================

(a) the layout tool's final sessions; the gate was not run on run 039.

The slice of runs 039 and 040 is the same layout. Its gate reads setup
+1.5 ps and hold +4.4 ps at FF; the least hold of a read input at FF in the
slice alone is 4.9 ps.

On run 040, the project's own scripts that were run in the build tree gave:

- flat timing: setup +2.4 ps and hold +15.7 ps at SS in the functional
  mode, hold +4.4 ps at FF; every traverse passes (request +118.7, station
  +188.0, return +116.6, control +96.6 ps at SS); the views agree with flat
  timing within 4.1 ps in both modes and at both corners on every traverse
  but the return setup, which they
  give 18.2 ps lower (98.4 against 116.6 ps), past the 10 ps allowed, in
  both modes. Flat timing fails on that comparison alone.
- port budgets: the request crossing reads 100.8 ps on ``req_in[395]`` and
  100.4 ps on ``req_in[394]`` against 100; every other class is within its
  budget (register-file inputs 105.4 and outputs 169.0 ps against 184.7).

5. The abstract's pin wires
===========================

The layout tool's closed abstract grows the real shapes near the edges by
its default bloat, which merged them over every pin column: one M4
obstruction (0 to 0.44 um, the whole height) covered all 572 west pins and
the wire that leaves each of them, and M5 obstructions covered the 2,308
bus pins of the north and south edges. Run 034 (record 029) had shown that
an exact abstract with each pin's own wire in its pin clears the router's
markers. ``flow/abstract_pins.py`` now takes the closed abstract and an
exact one (no bloat) of the same database; on the layers that carry signal
pins (M4 and M5) it replaces the obstructions within 1 um of the edges by
the exact shapes there, and each exact shape that overlaps one signal pin,
which can only be that pin's own metal, joins that pin. On the slice of
run 040: 244 obstructions cut, 4,557 exact shapes in the band, 2,880 of
them into 2,880 pins; the abstract grew from 8,291 to about 25,600 lines.
The top's router then left no marker (run 040), where it left 8 in run 039
on the same slice. Sign-off's DRC of run 040 (section 7) then found 11
V4 spacing markers near slice 7's north edge: the exact abstract carries
no cuts, and with M4 and M5 exact in the band the top's router had put
vias in the gaps beside the slice's own. The cut layer between the two pin
layers, V4, is now closed over the band (``87614a3``), so that the top
reaches the pins in their own layer as before; on run 042 the router left
no marker and sign-off's DRC check passed (``signoff run --only drc``).

Run 034 had lost setup and hold on the read inputs of slices 6 and 7 when
the slices' clock offsets came out different. In run 040 they came out
different too (slices 2 and 4 took a delay buffer at their clock pins,
where in run 039 slices 1 and 7 gave one up), and the wider window kept
every read input within both checks.

6. Run 041: the request crossing, not kept
==========================================

The request crossing's two misses are a placement effect: the bus cells of
those bits stand up to 3.2 um from their pins where the band is crowded.
On the routed slice, sizing each of the three cells of the four slowest
bits one step up or down showed one gain: the input buffer ``BUFx6f`` in
place of ``BUFx4f`` took 1.3 ps off ``req_in[394]`` (100.4 to 99.1 ps).
An ECO step tried that on every crossing within 1 ps of its budget, where
the larger cell still ends before the next fixed cell of its row. In the
ECO session the slowest crossing read 102.8 ps (``req_in[395]``); of the 16
slowest bits none had room on either side, since the band is packed with
fixed bus cells there, and only ``req_in[146]`` was resized. The top,
built again on that slice's views, missed setup by 3.1 ps at SS in the
flow gate, with read windows down to 9.0 ps on slice 6: a change of one
cell in the slice moves the top's whole layout, and the window, though
wider, is not wide enough to make every such rebuild pass. Run 041 was not taken and
its code was removed; the request crossing stays open with it as the
fourth attempt.

7. Sign-off
===========

A fresh clone of ``5929a2c`` (run 040) ran ``make THREADS=8 signoff`` on
an empty build folder in 66 minutes 42 seconds. Both final DEFs came out
bit for bit as those of run 040 (SHA-256 ``808b9a15...`` and
``baee82a5...``).

=================================  ==========================================================
Step                               Verdict (run 040, ``5929a2c``)
=================================  ==========================================================
``signoff run`` ``tsr_slice``      SIGNOFF PASS, 29 passed; setup +1.51 ps, hold +4.39 ps
``signoff run`` ``tsr_top``        SIGNOFF FAIL: 28 passed; ``drc`` failed on 11 V4 spacing
                                   markers (section 5) and ``record`` on the cell area, 8,889.6
                                   against the recorded 8,592.4 um2 (tolerance 172); setup
                                   +3.25 ps, hold +4.51 ps, 305.2 mW
``bus-depth``                      pass
``vt-share``                       pass (SLVT: slice 26.5%, top 19.4%, flat 25.0%)
``port-budgets``                   fail: request crossing 100.8 and 100.4 ps against 100
``ir-sum``                         pass: VDD 1.27%, VSS 1.37%
``flat-timing``                    fail: the views give the return setup 18.2 ps below flat
                                   in both modes; every other figure passes (section 4)
``scan-shift``                     pass
``check-floorplan-tsr_slice``      pass
``check-floorplan-tsr_top``        pass
=================================  ==========================================================

The top's cell area grew by the hold buffers that its repair now puts on
the read inputs, whose slice part is faster at FF; ``runs/signoff.csv``
was written again from this run's figures (``865928c``).

A fresh clone of ``865928c`` (run 042) then ran ``make THREADS=8 signoff``
on an empty build folder in 62 minutes 14 seconds. Both final DEFs came out
bit for bit as those of runs 040 (slice, ``808b9a15...``) and 042 (top,
``7ad597c6...``) in the project's build tree.

=================================  ==========================================================
Step                               Verdict (run 042, ``865928c``)
=================================  ==========================================================
``signoff run`` ``tsr_slice``      SIGNOFF PASS, 29 passed; not applicable: frozen, antenna,
                                   rebuilt, levels, faults; setup +1.51 ps, hold +4.39 ps,
                                   34.75 mW
``signoff run`` ``tsr_top``        SIGNOFF PASS, 30 passed; not applicable: frozen, antenna,
                                   rebuilt, faults; setup +4.01 ps, hold +3.80 ps,
                                   305.1 mW; DRC passes, and the record check 16 of 16
                                   against ``runs/signoff.csv`` as written from run 040
``bus-depth``                      pass
``vt-share``                       pass (SLVT: slice 26.5%, top 19.2%, flat 25.0%)
``port-budgets``                   fail: request crossing 100.8 and 100.4 ps against 100
``ir-sum``                         pass: slice 0.35% and 0.36%; top 0.92% on VDD and 1.00% on VSS; slice and top 1.27% and 1.37% (VDD, VSS)
``flat-timing``                    fail: the views give the return setup 18.2 ps below
                                   flat (98.6 against 116.8 ps at SS) in both
                                   modes; setup +1.2 ps and hold +15.7 ps at SS, hold
                                   +3.7 ps at FF, every traverse passes (request +118.4, station +188.2, return +116.8, control +96.9 ps),
                                   and the other view comparisons agree within 4.0 ps
``scan-shift``                     pass: 80 chains, 1,840 cycles, 83,253 bits, no error
``check-floorplan-tsr_slice``      pass
``check-floorplan-tsr_top``        pass
=================================  ==========================================================

The make target ended with exit status 2, on the two own scripts that
fail; both stand in ``signoff/pending``. ``make handoff`` then wrote the
views of both levels in the same clone (``865928c``).

The release runs of the sign-off command (``signoff run --release``) ran on
the same build after it; their verdicts are given below.

============================================  ===============================================
Run                                           Verdict
============================================  ===============================================
``signoff run`` ``tsr_slice`` ``--release``   SIGNOFF PASS, 29 passed (01:44 to 01:50)
``signoff run`` ``tsr_top`` ``--release``     SIGNOFF PASS, 30 passed, record 16 of 16 (01:50
                                              to 02:36)
============================================  ===============================================

CI then ran in a fresh clone of ``199c3c5`` with an empty home: 16 of 16
steps passed in 16 minutes 28 seconds, beside the top's release run.

8. Not run
==========

No probe of the return view against flat timing was made
beyond the figures above; its cause is that of record 028.
