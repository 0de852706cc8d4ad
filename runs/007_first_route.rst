.. ==========================================================================
.. 007_first_route.rst
.. First global and detailed route of the slice
.. ==========================================================================

========================
Run 007: first route
========================

1. Cause
========

The slice had never been routed. The new stages ``7_groute``, ``8_route``
and ``9_final`` were run on the database of run 006, with 30% of every
layer held back in global routing, then the equivalence check and the
sign-off timing checks on the result.

2. Result
=========

Global routing left no gcell edge short of real tracks. Against the
reduced capacity 3977 tracks overflowed, most of them on M3 and M5 in the
SRAM pin channels, and 2.6% of the die was routed beyond what the detailed
router can fill. The detailed router ended with no violation. Timing on
extracted wires at the slow corner is given below.

============== ============ =========== ===========
Figure         6_cts        7_groute    9_final
============== ============ =========== ===========
WNS (ps)       -33.4        -49.7       -32.5
TNS (ns)       -23.1        -26.5       -16.5
hold (ps)      -29.4        -41.2       -41.0
============== ============ =========== ===========

The equivalence check failed. Three SRAM clock pins had been joined to leaf
buffers behind clock gates, such as ``clknet_leaf_5__06782_`` behind the
return capture's write gate (``u_capture.write_clk``), so the SRAMs would
only be clocked when that gate is open. The tree stage had taken the
nearest leaf that drives registers, whatever clock it carried.

The sign-off timing checks on this layout failed on these items.

=========================== ============ ====================================================
Item                        Figure       Worst path
=========================== ============ ====================================================
port_buffers                1672 ports   ``ctl_in``, ``ret_in``, ``rf_*``, ``req_in`` meet logic
output_setup, func and      -12.4 ps     ``u_launch.launch_q[217]`` to ``req_out[217]``
shift, SS
hold, func and shift, SS    -39.6 ps     ``ret_in[212]`` to ``u_capture.write_data[121]``
hold, func and shift, TT    -29.3 ps     same
hold, func and shift, FF    -27.4 ps     same, 676 endpoints
=========================== ============ ====================================================

Sign-off charged the bus crossings much less clock derate than the flow's
timer does, and none of them failed there. The launch register on the
worst request path had been sized down to ``SDFHx1`` LVT by repair.

3. Fix
======

The SRAM clock pins now join a leaf of their own, ungated tree, and the
capture registers get tap buffers (run 008). Port buffers and the launch
registers follow in run 009.

4. Not checked
==============

DRC, LVS and antennas of the GDS were not run. The sign-off checks
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` did not finish on
this layout. That run was stopped once run 009 had replaced the layout.
