.. ==========================================================================
.. 035_tag_limit_and_shift_clocks.rst
.. The tag limit assertion and the shift mode's clock gates
.. ==========================================================================

================================================================
Record 035: the tag limit assertion and the shift clock gates
================================================================

Two faults were found on the signed-off design of record 034. An assertion
of the tag allocator fired on a legal TAG_LIMIT write, and the shift-mode
constraints of both levels stopped the rising clock at every clock gate, so
that sign-off's shift mode timed no scan hop behind one. Neither needed a
new layout: the flow rebuilt the slice of run 052 and the top of run 053
unchanged (final DEFs ``5c93f664...`` and ``339223ab...``).

1. Tag allocator assertion
==========================

``take_when_valid`` compared a take with ``cfg_tag_limit`` of the same
cycle. The allocator registers the limit's bank decode, so a new limit
reaches its room flag one edge after it is loaded and its held tag two
edges after, which the interface specification allows (a new limit applies
within 32 fabric cycles). When the limit fell from 128 to 1 while four tags
were in use, a packet took tag 4 in the first cycle of the new limit and
the assertion fired.

``775c70d`` checks the tag against the limit of two cycles before and the
count against the limit of one cycle before. No other assertion compares
with a value that the logic registers before it uses it. The logic is
unchanged: synthesis of the top gave a byte-identical netlist (sha256
``24eefe2d...``) before and after, and the equivalence check of the routed
top against the new RTL exited 0.

The new bench run ``test=tag_limit_churn,seed=11`` writes TAG_LIMIT 1 and
128 in turn every 1 to 12 fabric cycles while fully active waves start
packets back to back and the sampler returns each beat 1 to 6 cycles after
its request, in random order.

=====  ==========================  =====================================  ============
L      Assertion                   Result                                 Time
=====  ==========================  =====================================  ============
8      same-cycle limit            fails at 282 ns                        0.1 s
4      same-cycle limit            fails at 62 ns, on the first write     0.1 s
8      applied limit               passes, 4000 writes, 16 of 16 runs     7.2 s
4      applied limit               passes, 4000 writes, 16 of 16 runs     7.3 s
=====  ==========================  =====================================  ============

The sign-off bench runs it with ``+writes=400`` (0.9 s), which also fails at
282 ns on the old assertion. Note that the reference model allows 100 core
cycles for a new limit and the writes come faster than that, so during the
churn the bench holds the tag count to 128, not to 1. At most 5 tags were in
use in the churn, and the final check saw all 128 in use once the limit was
back at 128. Writes in every fabric cycle are not tried, because the block
sends a new limit to the core only after two fabric cycles without a write.

2. Shift-mode clock gates
=========================

Both levels' shift constraints held ``scan_en`` at 1 on its port. With
``SE`` at 1, OpenROAD's timer disables an ASAP7 clock gate's ``CLK`` to
``GCLK`` arc that has no condition, because the condition of one of its
falling arcs holds, so only the falling edge passes the gate. Sign-off times
each mode in OpenROAD sessions on these files, and they were also the shift
constraints of the hand-off. Record 031 had found the same on the top's
view session and mended only that session.

``47b6db5`` sets the constant on every pin that the scan enable's buffer
tree reaches, clock buffers and inverters followed, and leaves the gates'
``SE`` pins free (``constraints/scan_enable.tcl``). The walk stops the SDC
when it misses a gate. The functional mode still holds ``scan_en`` at its
port. The transition of ``scan_en`` into the flops, between shift and
capture, is timed in neither mode, which the top's constraints now say.

The new check ``make clocked-registers`` reads each level's routed netlist
in OpenROAD with its constraints of each mode:

============  ===============================  ===============================
Level         Previous shift constraints       New shift constraints
============  ===============================  ===============================
slice         6155 of 6280 clock pins without  all 6280 rising; 6268 pins held,
              a rising clock                   18 gates free
top           11403 of 13827 without           all 13827 rising; 13811 pins
                                               held, 201 gates free
============  ===============================  ===============================

The first version of the walk followed only ``BUF``, ``HB`` and ``INV``
cells and missed 8 of the slice's 18 gates behind ``CKINVDCx20`` clock
inverters; the check failed on it (2048 pins), and the gate count now
stops such a walk.

A probe at FF in OpenROAD, on the flow's parasitics, counted the scan
inputs that have a hold check:

============  ===========================  ===========================
Level         Previous constraints         New constraints
============  ===========================  ===========================
slice         55 of 6268, worst +15.0 ps   6268 of 6268, worst +7.6 ps
top           2195 of 13803, worst +9.2    13803 of 13803, worst +7.3
============  ===========================  ===========================

No scan hop misses. The flow had timed them all along, since its own
constraints leave ``scan_en`` free, so its hold repair covered them.

3. Shift-mode sign-off
======================

``signoff run --only slack,clocks,constrained,exceptions,sdc,electrical``
with an own ``--out`` on each level (the layouts above, at ``47b6db5``):

=====  =========================================================================
Level  Result
=====  =========================================================================
slice  6 passed; shift setup +1.97 ps at SS and hold +0.85 ps at FF, the
       functional mode's worst paths (the request crossing and the control
       input), which keep their fixed budgets at 10 ns
top    6 passed (sdc, constrained and exceptions took 43 minutes); shift setup
       +3498.8 ps at SS, hold +22.2 ps at SS and +2.23 ps at FF, the
       functional mode's worst hold path; 201 gates free, 13,811 pins held
=====  =========================================================================

The slice's exception count in sign-off's figures rose from 4 to 6, because
each mode now holds ``scan_en`` by a case analysis of its own, and its timed
endpoints from 30,142 to 30,160. ``runs/signoff.csv`` takes those figures
from these runs.

``make flat-timing`` passed both modes. The shift mode's hold at FF reads
+2.2 ps, the functional mode's worst path, where it read +6.0 ps with the
constant on the port (record 034); its traverses agree with the views
within 3.9 ps.

4. Hand-off
===========

``make handoff`` wrote both levels' views from these layouts. The shift SDC
files now hold ``scan_en`` on 6268 and 13811 pins, and the check's session,
run on the hand-off netlist and shift SDC of each level, found a rising
clock at every register. Each SDC file read back into a fresh session of
the layout tool as follows:

=====  =====  ==============  ============  ===================
Level  Mode   Worst setup     Worst hold    Total negative
=====  =====  ==============  ============  ===================
slice  func   -27.6 ps        -0.03 ps      -11,956.8 ps
slice  shift  -27.6 ps        -0.03 ps      -11,956.8 ps
top    func   +0.007 ps       +2.17 ps      0
top    shift  +3446.1 ps      +2.17 ps      0
=====  =====  ==============  ============  ===================

The slice's setup figures are its output budgets on the layout tool's
early reading of the reference pin's clock (integration notes, section 10).
Its hold figure is the ``ctl_in[21]`` capture, through one tap buffer, that
sign-off passes at +0.85 ps. The 0.9 ps between the two timers on that
path was not looked into.

5. Sign-off and release
=======================

``make signoff`` ran in a fresh clone of ``0d835b9`` on an empty build
folder, at ``THREADS=8``. It rebuilt both final DEFs unchanged and gave
SIGNOFF PASS for the slice (28 checks). The top's run failed the design
check at once, because its bench then held 13 runs and sign-off takes at
most 12, and it was stopped after its other checks had passed, so that the
project's scripts could run; all nine passed, the IR sum with the top read
from the layout tool (1.73% and 1.60%), since the top's sign-off run had
not finished. ``c992161`` chains the churn behind the register run.

The release runs (``signoff run --release``, own ``--out``) then ran one
after the other in the same clone at ``c992161``, on the same build:

=========  ============  ==============================================================
Level      Verdict       Figures
=========  ============  ==============================================================
slice      SIGNOFF PASS  28 passed in 9 minutes; setup +1.97 ps, hold +0.85 ps,
                         34.85 mW, IR 0.44%, mutants 29 of 30 and 19 of 20, record
                         16 of 16
top        SIGNOFF PASS  29 passed in 46 minutes; setup +4.26 ps, hold +2.23 ps,
                         306.4 mW, IR 1.01%, cell area 8,938 um2, mutants 30 of 30
                         and 19 of 20, levels and record passed
=========  ============  ==============================================================

The shift mode's figures are those of section 3. In the release run only
the design's own bench counts for mutants. The slice's draw now holds an
inverted repeater input of return bit 19, the lane mask bit of lane 19,
which only slice 2 reads; the sign-off bench tests slice 7, whose
``ret_out`` is open, so no run of it can see the bit. The slice feed bench
catches it, and counts in runs without ``--release``. A probe with the
bench on slice 6 found the same, since slice 7 ignores that bit too, and
was not kept. The top's surviving control mutant is the slot table's of
record 034.

``make handoff`` at ``c992161`` in the same clone wrote the views of
release 1.2, with the read-back figures of section 4, and ``v1.2`` tags the
commit of the documents that describe it. ``runs/signoff.csv`` takes the
top's area, power and wire length from the top's release run.

6. Not done
===========

- The transition of ``scan_en`` into the flops is timed in no mode.
- During the churn the bench holds the tag count to 128, not to the limit
  of 1 (section 1).
- The 0.9 ps by which the layout tool reads the slice's ``ctl_in[21]``
  hold below sign-off was not looked into.
- No whole ``make signoff`` ran at ``c992161``; the slice's whole run at
  ``0d835b9`` and the release runs at ``c992161`` cover both levels.
