.. ==========================================================================
.. 012_top_first_route.rst
.. First detailed route of the top, GDS and sign-off timing
.. ==========================================================================

=====================================
Run 012: first routed top and its GDS
=====================================

1. Cause
========

The first detailed route of the top stopped at once::

    [ERROR DRT-0073] No access point for g_slice\[0\].u_slice/rf_rd_data[0] (tsr_slice).
    4576 pins have none

The slice height (76.680 um) is not a whole number of y steps, so the old
stack base of 70.200 um put every slice half an M4 track off the top's
tracks, and no west pin of a slice could be reached.

With the slices on the grid, the router ran but stopped at 66,557
violations, nearly all on M5 and M6 at the north and south slice edges::

    14870 M6 Lef58EolKeepOut   over a slice
    10927 M6 Short             over a slice
     9232 M5 Short             in a channel

The slice abstract blocked each layer with one rectangle that reached 23 nm
past the outline, across every bus pin, so each channel wire that reached a
pin shorted it.

2. Fix
======

The top region and the first channel are rounded up together to the y
step, which puts slice 0 at 69.120 um and makes the die 754.920 um tall.
The slice abstract keeps the slice's real shapes within 1 um of its edges
and closes the interior. The top's hold margin went from 10 to 3 ps, because
the register-file inputs have little room between their setup and hold
checks.

3. Result
=========

The router ends at 48 violations, all metal spacing at two west pins of
every slice (``rf_wr_data[147]`` and ``rf_rd_data[189]``), whose M4 pins lie
under the slice's VSS straps at 47.4 and 58.2 um and are hemmed in by the
strap vias. The stream merges the routed slice into the top.

The figures below are the flow's own, at the slow corner for setup and the
worse of both corners for hold, with extracted parasitics at the final
stage.

=============================== ============ =============
Figure                          Global route Final
=============================== ============ =============
WNS (ps)                        -54.1        -39.2
TNS (ns)                        -54.6        -28.1
Hold (ps)                       8.0          3.0
Failing ends                                 1759
Router violations                            48
Request traverse (ps)                        +61.5
Return traverse (ps)                         +84.7
Control traverse (ps)                        +86.5
Slice less top, slow (ps)                    +9.2
Slice less top, fast (ps)                    +5.8
=============================== ============ =============

Of the 1759 failing ends, 1740 are register-file inputs captured in the
slices and 19 are register-file outputs. The slice view in this run sets up
``rf_rd_data`` 14 to 31 ps before its clock pin at the slow corner, where
the view of the slice's previous routed database let the data arrive 56 to
67 ps after it, so the inputs lost about 85 ps inside the slice. The top's own logic and the three strip
traverses meet timing.

4. Not checked
==============

DRC, LVS, antennas and IR drop of the merged GDS were not run. The slice
views come from the slice's database of the time, not from a flat timing
run of both levels.
