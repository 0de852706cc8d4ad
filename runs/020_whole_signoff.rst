.. ==========================================================================
.. 020_whole_signoff.rst
.. Whole sign-off of both levels
.. ==========================================================================

=======================================
Run 020: whole sign-off of both levels
=======================================

1. What was run
===============

The sign-off command ran whole, with ``--record``, on the slice of run 017
and then on the top of run 019, both at commit ``5461dbf`` for the layouts
and sources. The slice run took about 20 minutes and the top run over 40.
Neither level is signed off. Every miss below stands in ``signoff/pending``.

2. Slice
========

The slice passed 25 checks, among them drc, lvs, routing, grid, ir, power,
equiv, rtl, crossings, gatesim, bench, coverage and mutants. Two failed::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1024 ports meet logic with no buffer or pad between: req_in[0], ...
    FAIL  slack        34 of 36 items passed
            fail output_setup/func/SS: -0.005932 ns (at least 0), ret_in[499] to ret_out[499]; 3 of 1456 endpoints miss
            fail output_setup/shift/SS: -0.005932 ns (at least 0), ret_in[499] to ret_out[499]; 3 of 1456 endpoints miss

The main figures are given below.

==========================  ============
Figure                      Value
==========================  ============
Setup slack, worst          -5.9 ps
Hold slack, worst           +2.4 ps
Static drop, worst rail     0.50%
Power, workload             34.6 mW
Placed cells                21,229
Router violations           0
Coverage, lines, branches   100%, 100%
Mutants caught              93.3% and 95%
==========================  ============

The power and the drop rest on the abstract SRAM model and are estimates.

3. Top
======

The top passed lock, placement, size, design, grid, bench, macros,
coverage, equiv, parasitics, corners, mutants, power, lvs, rtl and drc
(which took 51 minutes). These failed::

    FAIL  structure    6 of 7 items passed
            fail latch: 16 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
    FAIL  crossings    2 of 6 items passed
            fail reset/core_rst_n: core_rst_n to u_core.u_completion.completed_valid: stage 1 of 2 ...
            fail unlisted/func: 150 crossings with no [[crossing]] entry: scan_in[79] (asynchronous) ...
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst rebuffer5762/A 0.3672 ns (at most 0.32)
    FAIL  slack        39 of 42 items passed
            fail setup/func/SS: -0.005038 ns, rf_rd_data[1584] to g_slice[6].u_slice/rf_rd_data[48]; 53 of 34898 endpoints miss
            fail hold/func/FF: -0.009863 ns, rf_rd_data[1135] to g_slice[4].u_slice/rf_rd_data[111]; 1741 of 34972 endpoints miss
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: ... read_never_meets_hold ...
    FAIL  routing      5 of 9 items passed
            fail rules/Metal_Spacing/M5: 8 ...: inst:g_slice[0].u_slice and net3591 at 8.244 117.583 um, ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.9987 % (at most 2), 35 mV at clkbuf_leaf_105_core_clk (121.986, 12.15)

After the run, the configuration was corrected for two of these: the scan
lockup latches are listed, the handshake registers are named as the netlist
has them and the scan inputs are taken as static in the functional mode.
A run of structure and crossings alone then passed structure and left only
the reset item of crossings, which is a ``tool:`` row in the pending list.

4. Diagnosis
============

The register-file misses at the top come from the 534 ps outside budget of
the slice, which the top's west-column buffer and clock derate use up, and
from hold that the flow repairs on routed estimates and loses on extracted
wires. The static drop of the top is fed only at its M8 pins, with the
leaf clock buffers of the top region at the far end. The gate-level
simulation fires slice assertions on the random start state, before the
slice's registered reset has taken a value; the fix is in the pending list.

5. Not checked
==============

The levels check of the top needs the slice to pass its own sign-off first.
The checks that follow drc in the top's run (clocks, constrained,
exceptions, sdc, levels and record) had not finished when this record was
written, so the top has no row in ``runs/signoff.csv`` yet. The early run of
the final configuration passed sdc, constrained and exceptions on the top's
placement. The top's clocks check has not yet run to its end on any layout.
