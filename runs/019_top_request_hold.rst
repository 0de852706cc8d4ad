.. ==========================================================================
.. 019_top_request_hold.rst
.. Request capture hold and the top on the run 017 slice
.. ==========================================================================

==================================================
Run 019: request capture hold on the run 017 slice
==================================================

1. Cause
========

In run 013 the request traverse from slice 7 fell to -4.2 ps. Hold repair
on global routes had put three buffers in front of request capture bit
469 (``hold14778``, ``hold15827``, ``hold17439``, 112 ps at the slow
corner). The capture register is shared by the launch of every slice, so
those buffers sat on the traverse from slice 7 as well. Timed again on the
run 013 database, the path from slice 0 kept these hold slacks at the fast
corner::

    6_cts, placement wires, no buffers               26.7 ps
    7_groute, routed estimate, three hold buffers    59.4 ps (49 ps of buffers)

The bit met hold by about 10 ps without the buffers, above the 3 ps hold
margin, so the repair had padded a path that did not need it.

2. Fix
======

The tree stage delays the request capture clock by a buffer only while the
hold from slice 0 keeps 10 ps after a step of 15 ps, the fast-corner delay
of one clock buffer in that tree. After that step, every net from a
slice's ``req_out`` to the capture registers (4096 nets) is kept from
timing repair until the end of the flow. The tree stage reports the
request hold beside the traverses.

A keep-out on M5 along each slice's west edge (0.096 um each side) was
also tried against the router violations at the register-file pins. It
gave 45 violations (15 shorts) where the same flow without it gave 37
(7 shorts), so it was taken out again.

3. Result
=========

The slice views were written from run 017's final stage. The top was
synthesized again and taken from floorplan to GDS in a build tree of its
own at four threads, and its results were then copied into the main build
for sign-off. The flow's figures, at the final stage with
extracted parasitics, compare with run 013 as follows.

=============================== ============ ============
Figure                          Run 013      Run 019
=============================== ============ ============
WNS (ps)                        -43.3        -7.1
TNS (ns)                        -46.0        -0.3
Hold (ps)                       4.1          -5.0
Hold buffers, tree and route    7000         4660
Router violations               48           37
Request traverse (ps)           -4.2         +14.3
Request hold from slice 0 (ps)  not timed    +20.9
Return traverse (ps)            +106.2       +44.2
Control traverse (ps)           +121.6       +77.7
=============================== ============ ============

The tree stage put no delay on the request capture clock. On placement
wires the traverse read -16.7 ps against a hold of 12.1 ps, so one more
buffer would have broken the guard. No hold buffer lies on the request
bus. The traverse lost margin against run 013 because the run 017 slice
is slower on the request bus, as its timing view gives at the slow
corner::

    g_slice[7].u_slice/core_clk to req_out[430]     330.6 ps  (run 013: 300.3)
    req_in to req_out, each of slices 6 to 1         73.4 ps  (run 013: 63.0)
    slice 0                                          65.5 ps  (run 013: 58.2)

Each crossing is over the plan's 65 ps request budget per slice, and the
top can't make that up, because the capture registers' hold from slice 0
leaves no room to move their clock later.

The router left 37 violations, all at register-file pins on the slices'
west edges (25 metal spacing, 7 shorts and 5 end-of-line keep-outs on M2
against VDD). Each slice has the same two pins, ``rf_wr_data[151]`` and
``rf_rd_data[184]`` of the run 017 slice, where run 013 had
``rf_wr_data[147]`` and ``rf_rd_data[189]``. The pins move with the
slice's own route. In the run 017 slice DEF, the neighbour of each pin
leaves the edge on M4 and turns up to M5 within 0.12 um of the edge, and
its M5 jog then runs across the pin's track:

=================== ===================== ========================================
Pin (y in slice)    Neighbour             Neighbour's shapes at the edge
=================== ===================== ========================================
``rf_wr_data[151]`` ``rf_rd_data[151]``   M4 from x = 0.012 to 0.108 at y = 48.348,
48.444 um                                 M5 at x = 0.108 from y = 48.348 to 48.684
``rf_rd_data[184]`` ``rf_rd_data[183]``   M4 from x = 0.012 to 0.060 at y = 56.700,
56.940 um                                 M5 at x = 0.060 from y = 56.700 to 57.372
=================== ===================== ========================================

The slice's first VSS and VDD M5 straps lie at x = 0.300 and 0.492 um,
so the slice router takes its via up to M5 either west of them, right at
the edge, or east of x = 0.56 um. Where it takes it at the edge, the top
can't reach the pin beside it without a spacing fault, and nothing at the
top reaches those shapes. The slice's route has to keep M3 and M5 out of
the strip from its west edge to the first VSS strap (x = 0 to 0.24 um),
so that every west pin runs on M4 along its own track past the strap pair
before its first via.

4. Sign-off
===========

The sign-off run on run 019's layout (``slack``, ``electrical``,
``routing``) failed these items::

    fail setup/func/SS: -0.005038 ns (at least 0), rf_rd_data[1584] to g_slice[6].u_slice/rf_rd_data[48];
         53 of 34898 endpoints miss, by 0.09026 ns in all
    fail hold/func/FF: -0.009863 ns (at least 0), rf_rd_data[1135] to g_slice[4].u_slice/rf_rd_data[111];
         1741 of 34972 endpoints miss, by 5.948 ns in all
    fail hold/shift/FF: same as hold/func/FF
    fail slew/func/SS: 1 pins over; worst rebuffer5762/A 0.3672 ns (at most 0.32)
    fail slew/shift/SS: same as slew/func/SS

The worst slack of each mode and corner is given below, in ps. The slice
is timed by its views, not flat.

====== ====== ============ ============
Mode   Corner Setup        Hold
====== ====== ============ ============
func   SS     -5.0         +18.3
func   TT     +74.9        +0.9
func   FF     +110.8       -9.9
shift  SS     +3618.2      +18.3
shift  TT     +3938.0      +0.9
shift  FF     +4115.0      -9.9
====== ====== ============ ============

The worst paths in the reports are all register-file inputs captured in
the slices, and the flow's own timer at the final stage shows every
traverse with positive slack (section 3). Against run 013 the setup
misses fell from 1834 ends (-35.0 ps) to 53 (-5.0 ps), and the hold
misses at the fast corner rose from 190 ends (-11.1 ps) to 1741
(-9.9 ps). The flow's own timer at the final stage also reads -5.0 ps of
hold on these inputs, where repair on global routes had left 2.9 ps, so
the 3 ps hold margin did not survive extraction. The cause of the larger
count on the run 017 slice was not traced.

The ``routing`` item found 21 of the router's faults again, all at the
same register-file pins on the slices' west edges::

    fail rules/Lef58EolKeepOut/M2: 5, VDD and net1454 at 8.229 212.468 um, ...
    fail rules/Metal_Spacing/M2: 1, inst:g_slice[0].u_slice and net971 at 8.201 126.135 um
    fail rules/Metal_Spacing/M5: 8, inst:g_slice[0].u_slice and net3591 at 8.244 117.583 um, ...
    fail rules/Short/M2: 7, inst:g_slice[1].u_slice and net1454 at 8.220 212.445 um, ...

The one slew miss is a repair buffer's input (``rebuffer5762/A``, 367 ps
against 320 ps), which was not traced.

5. Not checked
==============

DRC, LVS, antennas and IR drop of the merged GDS were not run. The
register count on the request bus was not run on this netlist.
