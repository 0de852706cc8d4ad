.. ==========================================================================
.. 031_clean_signoff.rst
.. make signoff from a clean checkout, the shift-mode views, runs 036 to 038
.. ==========================================================================

=================================================================================================
Record 031: ``make signoff`` from a clean checkout; the shift-mode views; runs 036 to 038
=================================================================================================

1. ``make signoff`` from a clean checkout
=========================================

Commit ``883585d`` made the ``signoff`` target run every step when an
earlier one fails, and write each step's verdict and the commit to
``build/signoff_summary.txt``; the target fails unless both levels end in
SIGNOFF PASS and every own script passes.

A fresh clone of ``883585d``, with ``build/`` a link to an empty folder,
ran ``make THREADS=8 signoff`` as one command on a new machine (signoff
1.6d). It took 64 minutes 21 seconds: both levels built to GDS in 6
minutes, the slice's sign-off run in 8.7 minutes and the top's in 45
minutes, then the project's own scripts. Experiments ran on the machine
beside it (section 3). Both final DEFs came out bit for bit as those of
runs 031 (slice) and 033 (top) that were signed off (SHA-256
``a43561ee...`` and ``aa5f7df6...``).

=================================  ==========================================================
Step                               Verdict
=================================  ==========================================================
``signoff run`` ``tsr_slice``      SIGNOFF PASS, 29 passed; not applicable: frozen, antenna,
                                   rebuilt, levels, faults
``signoff run`` ``tsr_top``        SIGNOFF PASS, 30 passed; not applicable: frozen, antenna,
                                   rebuilt, faults
``bus-depth``                      pass
``vt-share``                       pass (SLVT 21.5% flat)
``port-budgets``                   fail: request crossing 100.8 ps on ``req_in[395]`` and
                                   100.4 ps on ``req_in[394]`` against 100
``ir-sum``                         pass: VDD 0.35% + 0.92% = 1.27%, VSS 0.36% + 1.00% =
                                   1.36%, both from the sign-off runs
``flat-timing``                    fail: setup -15.5 ps at SS on ``rf_wr_data[1779]``; the
                                   views part from flat by -14.5 ps on the return setup, and
                                   in the shift mode miss the station traverse (section 2)
``scan-shift``                     pass: 80 chains, 1,840 cycles, 83,253 bits, no error
``check-floorplan-tsr_slice``      pass
``check-floorplan-tsr_top``        pass
=================================  ==========================================================

The make target ended with exit status 1, on the two own scripts that
fail; both stand in ``signoff/pending``. The record check of both levels
compared the run's figures with ``runs/signoff.csv`` and passed (16 of 16
at each level), so the table of that file stands for this run and was not
written again. The top's figures: setup +0.08 ps, hold +0.42 ps, 301.2 mW,
35,523 synthesized cells, 83,091 timed endpoints, 12 exceptions.

The top's run took 45 minutes here against 1 hour 44 minutes in record
029, on a faster machine; its longest part is still the audit of
exceptions, clocks, constrained endpoints and SDC (about 14 minutes).

2. The shift-mode view sessions
===============================

Record 030 left open why the one-corner view sessions of flat timing, in
the shift mode, found no station traverse and read the return hold 37.9
to 46.9 ps above flat. Probes in OpenROAD on the same inputs found the
cause:

- The shift constraints hold ``scan_en`` at 1. Each ASAP7 clock gate
  (``ICGx*``) has, from ``CLK`` to ``GCLK``, two falling arcs with
  conditions on ``ENA`` and ``SE`` and one arc with no condition. With
  ``SE`` at 1 the first condition holds, and OpenROAD's timer then
  disables the arc with no condition (``report_disabled_edges`` lists
  ``CLK GCLK constant SE=1`` on all 201 of the top's gates), so only the
  falling edge passes the gate.
- In the shift mode 11,402 of the 13,827 register clock pins of the
  view-based session (the top's registers and the eight slice instances)
  had no rising clock; in the functional mode none. Of the 616 registers
  of the return broadcast, 12 kept their clock. The station traverse
  ends at the request capture registers, behind a gate, so no path was
  found; the return hold was read only from the 12 ungated registers.
- Loading both corners in one session disables the same 201 arcs (a
  probe), so the two-corner figures of ``8f29e68`` are not explained by
  this; they were not looked into further.
- The layout tool, which runs the flat session, keeps the gates' clock:
  its shift-mode session times the capture registers through the gate.

Commit ``4c08894`` moves, in the view session of the shift mode only, the
constant from the ``scan_en`` port to every pin that its buffer tree
reaches (13,811 pins), the gates' ``SE`` pins (201) left free, since a gate
passes the clock with ``SE`` at either value; the constraints written for
the flat session are those read, before the move. The session now also
fails when any register clock pin has no rising clock. That check was seen
to fail once, on a copy of the script without the move: 11,402 pins, the
first ``scan_lockup_0/CLK``.

``make THREADS=4 flat-timing`` at ``4c08894`` on the same layouts
(3 minutes 40 seconds):

=====  ======  ======================  ======  ======  =====
Mode   Corner  Traverse, check         Views   Flat    Diff
=====  ======  ======================  ======  ======  =====
shift  SS      request setup           9377.5  9375.6  1.9
shift  SS      request hold            287.8   289.4   -1.6
shift  SS      station setup           9037.3  9033.1  4.2
shift  SS      station hold            259.0   260.7   -1.7
shift  SS      return setup            9344.5  9359.0  -14.5
shift  SS      return hold             324.9   327.7   -2.8
shift  SS      control setup           9311.6  9314.4  -2.8
shift  SS      control hold            350.8   347.6   3.2
shift  FF      request hold            185.4   186.5   -1.1
shift  FF      station hold            154.3   155.2   -0.9
shift  FF      return hold             208.2   209.5   -1.3
shift  FF      control hold            238.7   238.6   0.1
=====  ======  ======================  ======  ======  =====

The shift mode now gives the functional mode's differences. Both modes
fail on the return setup alone (-14.5 ps, the cause of record 028), and the
functional mode on the setup of slice 6's write data outputs (-15.5 ps).
The fast-corner sessions of both modes pass. ``make THREADS=4
flat-timing-selftest`` failed on all four planted faults as it must
(2 minutes 9 seconds).

Sign-off times the shift mode in OpenROAD's timer as well. Whether its
shift-mode timing keeps the clocks behind the gates was not examined,
since the command's checks are not audited here; the flat session times
them in the shift mode (setup +3337.3 ps at SS, hold +2.3 ps at FF).

3. Runs 036 to 038: the register-file write outputs
===================================================

The flat setup miss is on slice 6's write data outputs, where the layout
tool reads an output budget's reference register on its early arrival and
OpenROAD on its late one (record 030). At the slice alone the worst write
output, ``rf_wr_data[243]``, met its 534 ps budget with 7.6 ps in
OpenROAD; its register hangs behind the write port's clock gate, about
20 ps later than the slice's mean, and drives the pin through an INVx3 and
a BUFx6f of about 40 ps each. On run 033 the top's repair, in the layout
tool's timer, saw these outputs 20.3 ps short on 404 ends and resized two
cells, judging further steps not worth their area; the flow gate, in
OpenROAD, reads them with margin. One output of slice 6,
``rf_wr_data[1672]``, leaves the top through an LVT BUFx2 of 53.7 ps.

Run 036 (scratch clone of ``883585d``, ``THREADS=6``, 7.8 minutes for both
levels) gave the slice's write and read-request outputs 24 ps more outside
(558 ps): the top's reference register sits about 470 ps down the tree, and
5% of it is the capture time that the early reading loses. The inputs kept
534 ps. Run 037 took the slice of run 036 and let the top's repair spend
more area for each ps of the period.

===============================  ==============  ==============  ==============
Figure                           Runs 031, 033   Run 036         Run 037
===============================  ==============  ==============  ==============
slice flow gate, setup at SS     +2.3 ps         -6.9 ps         (as 036)
slice mean clock arrival, SS     195.6 ps        204.8 ps        (as 036)
top write outputs, OpenROAD      +28.8 ps        +42.4 ps        +42.4 ps
top read inputs, OpenROAD        +0.1 ps         -11.0 ps        -11.0 ps
top flow gate, setup at SS       +0.1 ps         -11.0 ps        -11.0 ps
top flow gate, hold at FF        +0.4 ps         -5.7 ps         -5.6 ps
router markers                   8               16              16
flat setup, functional, SS       -15.5 ps        -11.0 ps        not run
flat hold, functional, FF        +0.2 ps         -5.6 ps         not run
===============================  ==============  ==============  ==============

The write outputs gained 13.6 ps at the top, close to what the early
reading asks, but the slice's clock tree came out otherwise: its mean
arrival rose 9.2 ps, the register-file read inputs, which hang on that
mean and keep their budget, lost as much (``rf_rd_data[138]`` of slice 2,
-11.0 ps at the top, -6.9 ps in the slice), and the fast-corner hold of
those inputs missed at the top. The worst flat path moved from the write
outputs to the read inputs. Run 037's repair weight did not change the
top's figures, since what it missed lies inside the slice. Neither run
was taken; nothing of them was committed. This is the fourth attempt on
the flat-timing row.

Run 038 (scratch clone of ``94cccb3``, ``THREADS=6``, 11 minutes for both
levels and their flow gates) gave the 24 ps only once the clock tree is
built, so that synthesis, placement and the tree itself ran on 534 ps as
before; the slice's placement came out bit for bit as in run 031. The
repair after the tree then took the outputs in hand, and the mean clock
arrival rose only 3.3 ps (198.9 ps at SS). But one write output,
``rf_wr_data[189]``, came out at -22.0 ps in the slice, behind an INVx4 and
a BUFx10 of 38 and 49 ps, with every other end at +1.8 ps or more; at the
top that bit of slice 2 made the worst write output +23.7 ps in OpenROAD,
below run 033's +28.8 ps, and the read inputs of slices 4, 6 and 7 missed
setup by up to 4.9 ps and hold at FF by 1.2 ps (flow gate). Not taken;
the runs were stopped there, since each change of the slice moved the
top's read inputs, whose window is the narrow one of design review C8.

4. Not run
==========

No layout was taken and no sign-off run was made on runs 036 to 038. The
release runs (``--release``) were not repeated: the layouts are those of
record 029, bit for bit. The return traverse's -14.5 ps between views and
flat keeps the cause of record 028.
