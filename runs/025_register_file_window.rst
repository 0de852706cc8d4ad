.. ==========================================================================
.. 025_register_file_window.rst
.. Top register-file ports, supply grid and slice clocks
.. ==========================================================================

====================================================
Runs 025 to 029: register-file window of the top
====================================================

1. Cause
========

Once the slice's timing view was corrected (run 024), the top's worst
paths were its register-file ports. Three causes were found in turn.

* The slice's write data port buffers sat beside their registers, up to
  105 um from the west pin. The view carried that wire as pin capacitance
  (25 fF on ``rf_wr_data[175]``), over the 24 fF output bound, and the top
  chained three repeaters (70 ps) across the 8 um west column, where the
  budget gives the top 25 ps.
* The top's repair after routing timed on the layout tool's own
  extraction, which gave the clock trunk about 10% less capacitance than
  sign-off's and moved the mean clock arrival by 18 ps (run 023). Hold
  buffers on the read inputs were placed against the wrong reference.
* A read input must meet setup at SS and hold at FF through the same
  buffers, and an SLVT buffer costs about 1.7 times at SS what it gives at
  FF. The window for a pin is open when its setup slack plus twice its
  hold slack is positive. The slices' clocks scale with the corner less
  than the top's registers do where the spine to them is mostly wire: the
  longest hop, to slices 6 and 7, was about 31 ps of wire at both corners.

2. Runs
=======

The runs are listed below. Slack is from the flow's timer at the final
stage, setup at SS and hold at FF; from run 026 on the final stage times
each corner alone on sign-off's extraction (run 023).

=====  ==========  ====================================================  ========  ========  =====
Run    Commit      Change                                                Setup     Hold      DRC
=====  ==========  ====================================================  ========  ========  =====
025    56101e3     write data port buffers in the slice's west band;     -7.1      -10.0     16
                   top M7 and M8 straps at half pitch
026    75c7ca8     repair on sign-off's extraction, the flow's timer     -8.4      -10.0     16
                   set beside sign-off's (run 023)
027    0e44ed9+    spine buffered to 100 um hops                         -53.5     --        --
                                                                         (groute)
028    1c4f2a9     spine at 0.160 um on M7                               -37.5     +1.5      8
029    fd9eb21     slices balanced on extracted wires after routing      -17.9     +0.4      8
=====  ==========  ====================================================  ========  ========  =====

Run 027 was stopped at global routing: the buffered spine deepened the
whole tree from about 550 to 662 ps, and the derate on it closed the
window on every slice. It was not kept. Run 028 left slice 7 late by 22.7
ps (mean of both corners), because the tree stage estimates the spine at
the least M5 width. Run 029 moves each slice's clock by whole delay
buffers on the extracted wires before the first repair round.

The window of the register-file read inputs is given below for each
slice, as the least setup slack plus twice the hold slack over its 256
inputs, in ps.

=====  =======  =======  =======
Slice  Run 026  Run 028  Run 029
=====  =======  =======  =======
0      -2.7     3.8      3.7
1      10.4     10.0     9.9
2      -1.8     6.9      6.8
3      0.3      4.4      4.3
4      0.5      3.5      3.4
5      3.2      -0.2     8.8
6      -12.9    -8.7     0.6
7      -18.1    -19.6    -10.9
=====  =======  =======  =======

3. Other figures
================

The own drop analysis of the routed top read 13.5 mV (1.93%) on VDD with
the old grid and 8.4 mV after the half-pitch M7 and M8 straps, measured on
the same layout with the grid rebuilt in a scratch session; on run 025 the
IR sum read 1.56% on VDD and 1.49% on VSS against 3%. The router's
violations at the slices' west pins fell from 16 to 8 in run 028, with no
change aimed at them.

4. Open
=======

Slice 7's read inputs keep no window: setup misses by up to 17.9 ps at
SS where hold is met, on 251 of 256 pins. Slices 0 to 6 have a window,
but repair leaves setup misses of up to 8.9 ps on some of their pins,
since a buffer is too coarse a step. No sign-off ran on these layouts.
