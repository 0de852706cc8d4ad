.. ==========================================================================
.. 023_timer_agreement.rst
.. The flow's timer set beside sign-off's on both levels
.. ==========================================================================

================================================
Run 023: the flow's timer against sign-off's
================================================

1. Cause
========

At the final stage of run 021 the flow gate read -27.3 ps of setup on the
slice's return crossings, while sign-off passed every setup check of the
slice with +4.4 ps. Every repair and the setup ECO therefore worked on
another picture than the one that is signed off. This run times one layout
of each level in both timers and changes the flow's final timing to
sign-off's setup.

The layouts are the routed slice of run 021 (final DEF sha256 75907d9d)
and the top built from ``7b26538`` on that slice's views. Sign-off's slack
group ran on both (``signoff run ... --only slack -j 4``, signoff 1.6d).
The flow's side was timed in the functional mode. The flow's own SDC,
which leaves ``scan_en`` and ``test_mode`` free, gives the same 20 worst
ends on the slice.

2. How each timer was set up
============================

Sign-off times every mode and corner in a session of its own. It extracts
the DEF with OpenROAD's extractor, reads that SPEF before the SDC, then
the SDC with its derates, and propagates the clocks. Reconvergence
removal is on, as the timer has it by default. The port budgets hang on
the register nearest the mean clock arrival at that corner, which is
``u_writeback`` word register 21 at SS (206.1 ps) and a staging
coordinate register at FF (132.2 ps) on the slice, and slot-table
registers at 510.8 ps (SS) and 344.6 ps (FF) on the top.

The final stage loaded both corners in one session and read the SDC, and
so chose the reference register, before the router's extraction was read.
On the slice that register was ``u_launch.station_q[10]``, behind the
station clock gate. The gate timed the slow corner alone, on the router's
extraction.

3. Experiments
==============

Each row below changed one thing in the flow's session on the slice. The
last two columns give the flow's slack less sign-off's on sign-off's 20
worst setup ends at SS and 20 worst hold ends at FF, in ps.

============================================= ======= ====== ============== ============
Flow session                                  Setup   Hold   Setup, 20      Hold, 20
                                              at SS   at FF  worst          worst
============================================= ======= ====== ============== ============
As the final stage was                        -27.3   6.7    -32.6 to -31.6 +6.8 to +7.5
Functional SDC in place of the flow's         -27.3   6.7    unchanged      unchanged
Reconvergence removal off                     -27.3   -5.4   unchanged      unchanged
Reconvergence removal by transition           -27.3   6.7    unchanged      unchanged
Sign-off's SPEF                               -27.9   6.0    -32.3 to -32.2 +6.9 to +7.0
SPEF read before the SDC, both corners        -26.4   2.0    -31.7 to -30.7 -0.9 to -0.2
SPEF before the SDC, one corner a session     -25.0   2.1    -30.3 to -29.3 -0.7 to 0.0
The same on OpenROAD's extraction (new)       -25.2   2.0    -29.6 to -29.5 -0.5
============================================= ======= ====== ============== ============

The causes found are as follows.

* The reference register was chosen before the parasitics were read.
  With the SPEF read first, the request inputs into the station register,
  which are the 20 worst hold ends, came within 0.9 ps of sign-off, from
  7.5 ps better.
* Both corners in one session give one reference register for both, the
  one nearest the mean at either corner. One corner a session moved the
  worst setup by 1.4 ps.
* The router's extraction is within 0.7 ps of sign-off's on the slice.
  On the top it gave the clock trunk nets about 10% less capacitance, and
  the flow read the top's mean clock arrival at SS at 492.6 ps against
  510.7 ps on sign-off's parasitics. The router's older extraction
  versions and the options ``-cc_model 30``, ``-context_depth 6`` and
  ``-lef_res`` left it between 492.0 and 492.9 ps.
* Reconvergence removal is on in both timers and must stay on, because
  without it the scan hops lose about 12 ps of hold. The derates are the
  SDC's in both.

4. The difference that stays
============================

The timers differ in the clock arrival that an output budget is checked
against. Sign-off's timer takes the reference register's late arrival on
both sides of a setup check. The flow's takes the late arrival at the
launch and the early one at the capture, with no reconvergence credit
where the path starts at an input. The return crossing ``ret_in[456]`` to
``ret_out[456]`` reads as follows in sign-off::

    0.2212 ^ u_writeback.g_buffer[0].g_lane[0].g_channel[0].g_word.word_q[21]$_DFF_P_/CLK
    0.7889 v input external delay
    0.9619 ^ u_writeback.g_buffer[0].g_lane[0].g_channel[0].g_word.word_q[21]$_DFF_P_/CLK
    0.0000   clock reconvergence pessimism
    0.0044   slack (MET)

and in the flow's final timing, on the same parasitics::

    220.8 ^ u_staging.g_entry[1].g_coord[1].coord_q[60]$_DFF_P_/CLK
    788.5 v input external delay
    931.9 ^ u_staging.g_entry[1].g_coord[1].coord_q[60]$_DFF_P_/CLK
      0.0   clock reconvergence pessimism
    -25.2   slack (VIOLATED)

Every port-to-port crossing of the slice reads 29.5 ps worse in the flow
at SS, and a register-to-output path about 20 ps, since it gets
reconvergence credit for the shared trunk. At the top the tree is longer,
and the register-file outputs read 47 to 52 ps worse. No setting of the
flow's timer that was tried changed it. The flow gate's setup rows
therefore stay pending, with this cause.

Note that the slice SDC gives back 21 ps of latency derate at the bus
ports on the understanding that the timer charges it at both ends.
Sign-off's timer charges none of it on a port-to-port crossing, and the
flow's about 30 ps. The constraints were not changed in this run.

5. Fix
======

The final stage now writes its database, DEF and netlist, extracts the
DEF with OpenROAD's extractor, whose SPEF equals sign-off's at both levels
but for the date line, and times each corner in a session of its own with
the SPEF read before the SDC (``a1a2447``, ``20b34d4``). The flow gate
times its stage in the same way, the slow corner with every fact and the
fast corner for its slack, and at the final stage reads the final SPEF
(``c75734a``). ``make worst-endpoints-LEVEL`` lists a level's 20 worst
setup and hold ends at each corner (``a70776e``). The repair stages and
the setup ECO keep both corners and the router's extraction.

6. Result
=========

The flow gate's figures on the two layouts are given below, in ps.

======================== ======= ======= ==========
Figure                   Before  After   Sign-off
======================== ======= ======= ==========
slice, setup at SS       -27.3   -25.2   +4.4
slice, hold at FF        untimed 2.0     2.5
top, setup at SS         -17.9   -23.1   -5.1
top, hold at FF          untimed -8.8    -8.6
======================== ======= ======= ==========

The slice was built again from the floorplan with the changed scripts, and
its final stage again after the extraction change. Both gave the same
final DEF. Its flow figures for the run table are -25.2 ps of setup,
-17.8 ns of TNS and 2.0 ps of hold.

The tables below give sign-off's 20 worst ends of each kind with the
flow's slack on them before and after the change, and the difference
(flow less sign-off), in ps. Before is the final stage's session as it
was, after is the new final timing, both in the functional mode. Sign-off's 20 worst setup ends of the slice
are given first. After the change the flow's own 20 worst setup ends
are 19 of these.

============  ========  ======  =====  ===========  ==========
Endpoint      Sign-off  Before  After  Before diff  After diff
============  ========  ======  =====  ===========  ==========
ret_out[456]       4.4   -27.3  -25.2        -31.7       -29.6
ret_out[445]       4.9   -26.7  -24.7        -31.6       -29.6
ret_out[457]       4.9   -26.7  -24.6        -31.7       -29.6
ret_out[433]       5.4   -26.4  -24.2        -31.8       -29.6
ret_out[359]       5.9   -25.7  -23.6        -31.7       -29.6
ret_out[458]       6.5   -25.5  -23.1        -32.0       -29.6
ret_out[375]       6.5   -25.1  -23.0        -31.7       -29.6
ret_out[469]       6.7   -25.4  -22.8        -32.1       -29.6
ret_out[222]       7.6   -24.5  -22.0        -32.1       -29.6
ret_out[455]       7.6   -24.3  -22.0        -31.9       -29.6
ret_out[266]       7.7   -24.1  -21.9        -31.8       -29.6
ret_out[229]       7.7   -24.1  -21.9        -31.8       -29.6
ret_out[424]       7.7   -24.3  -21.8        -32.1       -29.5
ret_out[474]       7.8   -24.1  -21.8        -31.8       -29.5
req_out[400]       7.8   -24.5  -21.8        -32.3       -29.6
ret_out[18]        7.9   -23.7  -21.7        -31.6       -29.6
ret_out[466]       8.0   -23.9  -21.5        -31.9       -29.6
ret_out[475]       8.1   -23.8  -21.4        -31.9       -29.6
ret_out[459]       8.1   -23.8  -21.4        -31.9       -29.6
ret_out[473]       8.4   -24.2  -21.1        -32.6       -29.5
============  ========  ======  =====  ===========  ==========

Sign-off's 20 worst hold ends of the slice are given next. They are also
the flow's own 20 worst.

=========================  ========  ======  =====  ===========  ==========
Endpoint                   Sign-off  Before  After  Before diff  After diff
=========================  ========  ======  =====  ===========  ==========
u_launch.station_q[317]/D       2.5     9.9    2.0         +7.4        -0.5
u_launch.station_q[311]/D       2.6     9.7    2.2         +7.1        -0.5
u_launch.station_q[313]/D       2.7     9.8    2.2         +7.2        -0.5
u_launch.station_q[354]/D       2.7     9.9    2.2         +7.2        -0.5
u_launch.station_q[293]/D       2.9    10.0    2.4         +7.1        -0.5
u_launch.station_q[310]/D       3.0    10.2    2.5         +7.2        -0.5
u_launch.station_q[349]/D       3.0    10.2    2.5         +7.2        -0.5
u_launch.station_q[344]/D       3.0    10.1    2.6         +7.0        -0.5
u_launch.station_q[304]/D       3.2    10.3    2.7         +7.1        -0.5
u_launch.station_q[346]/D       3.2    10.2    2.7         +7.0        -0.5
u_launch.station_q[365]/D       3.2    10.5    2.8         +7.2        -0.5
u_launch.station_q[328]/D       3.2    10.1    2.8         +6.8        -0.5
u_launch.station_q[347]/D       3.2    10.2    2.8         +7.0        -0.5
u_launch.station_q[339]/D       3.3    10.2    2.8         +7.0        -0.5
u_launch.station_q[331]/D       3.3    10.2    2.8         +7.0        -0.5
u_launch.station_q[494]/D       3.3    10.8    2.8         +7.5        -0.5
u_launch.station_q[389]/D       3.4    10.9    2.9         +7.5        -0.5
u_launch.station_q[329]/D       3.4    10.4    2.9         +7.0        -0.5
u_launch.station_q[340]/D       3.4    10.4    3.0         +7.0        -0.5
u_launch.station_q[343]/D       3.7    10.7    3.2         +7.0        -0.5
=========================  ========  ======  =====  ===========  ==========

Sign-off's 20 worst setup ends of the top follow. They are register-file
read inputs into slices 2 and 3.

==================================  ========  ======  =====  ===========  ==========
Endpoint                            Sign-off  Before  After  Before diff  After diff
==================================  ========  ======  =====  ===========  ==========
g_slice[3].u_slice/rf_rd_data[185]      -5.1     4.0   -4.0         +9.1        +1.2
g_slice[3].u_slice/rf_rd_data[39]       -4.8     4.2   -3.7         +9.0        +1.2
g_slice[3].u_slice/rf_rd_data[149]      -4.8     4.1   -3.6         +8.8        +1.2
g_slice[3].u_slice/rf_rd_data[177]      -4.7     4.2   -3.6         +8.9        +1.2
g_slice[3].u_slice/rf_rd_data[110]      -4.7     4.3   -3.5         +9.0        +1.2
g_slice[3].u_slice/rf_rd_data[109]      -4.5     4.7   -3.3         +9.1        +1.1
g_slice[3].u_slice/rf_rd_data[170]      -4.3     4.8   -3.2         +9.2        +1.2
g_slice[3].u_slice/rf_rd_data[11]       -4.1     5.1   -2.9         +9.2        +1.2
g_slice[3].u_slice/rf_rd_data[148]      -4.0     4.8   -2.8         +8.8        +1.1
g_slice[3].u_slice/rf_rd_data[159]      -4.0     4.8   -2.8         +8.7        +1.2
g_slice[3].u_slice/rf_rd_data[167]      -3.8     5.3   -2.7         +9.1        +1.2
g_slice[3].u_slice/rf_rd_data[188]      -3.8     5.1   -2.6         +8.9        +1.2
g_slice[3].u_slice/rf_rd_data[187]      -3.8     5.1   -2.6         +8.9        +1.1
g_slice[2].u_slice/rf_rd_data[35]       -3.7     3.9   -2.6         +7.6        +1.2
g_slice[2].u_slice/rf_rd_data[45]       -3.7     4.2   -2.5         +7.8        +1.2
g_slice[3].u_slice/rf_rd_data[174]      -3.6     5.1   -2.5         +8.8        +1.2
g_slice[2].u_slice/rf_rd_data[166]      -3.6     4.2   -2.5         +7.9        +1.2
g_slice[2].u_slice/rf_rd_data[69]       -3.6     4.2   -2.4         +7.8        +1.2
g_slice[3].u_slice/rf_rd_data[175]      -3.5     5.4   -2.4         +8.9        +1.2
g_slice[3].u_slice/rf_rd_data[210]      -3.5     5.3   -2.3         +8.8        +1.2
==================================  ========  ======  =====  ===========  ==========

The flow's own 20 worst setup ends of the top are register-file outputs,
where the difference of section 4 applies.

================  ========  ======  =====  ===========  ==========
Endpoint          Sign-off  Before  After  Before diff  After diff
================  ========  ======  =====  ===========  ==========
rf_wr_data[1199]      24.1   -14.4  -23.1        -38.6       -47.2
rf_wr_data[1967]      30.9   -10.1  -20.5        -41.0       -51.4
rf_wr_data[1210]      28.5   -10.0  -18.7        -38.5       -47.2
rf_wr_data[1711]      33.6    -7.4  -17.8        -41.0       -51.4
rf_wr_data[1717]      34.1    -6.9  -17.3        -41.0       -51.4
rf_wr_data[1983]      34.4    -6.2  -16.9        -40.6       -51.2
rf_wr_data[1722]      34.7    -6.3  -16.7        -41.1       -51.4
rf_wr_data[1977]      35.3    -5.6  -16.2        -40.9       -51.5
rf_wr_data[1978]      35.3    -5.7  -16.1        -40.9       -51.4
rf_wr_data[1155]      31.6    -6.8  -15.6        -38.4       -47.3
rf_wr_data[1751]      36.0    -5.4  -15.6        -41.4       -51.5
rf_wr_data[1703]      35.9    -5.3  -15.5        -41.2       -51.4
rf_wr_data[1936]      35.9    -5.1  -15.5        -41.0       -51.4
rf_wr_data[1228]      32.4    -6.3  -14.8        -38.7       -47.2
rf_wr_data[1438]      36.9    -6.9  -14.6        -43.8       -51.4
rf_wr_data[1212]      33.2    -5.4  -14.1        -38.6       -47.2
rf_wr_addr[75]        37.7    -6.7  -13.9        -44.4       -51.6
rf_wr_addr[79]        37.7    -6.5  -13.9        -44.2       -51.6
rf_wr_data[1197]      33.5    -5.3  -13.8        -38.8       -47.3
rf_wr_data[1509]      37.9    -6.1  -13.7        -44.0       -51.6
================  ========  ======  =====  ===========  ==========

Sign-off's 20 worst hold ends of the top are given last. The flow's own
20 worst are the same ends.

==================================  ========  ======  =====  ===========  ==========
Endpoint                            Sign-off  Before  After  Before diff  After diff
==================================  ========  ======  =====  ===========  ==========
g_slice[7].u_slice/rf_rd_data[224]      -8.6     1.0   -8.8         +9.7        -0.2
g_slice[6].u_slice/rf_rd_data[162]      -8.5     1.0   -8.7         +9.4        -0.2
g_slice[6].u_slice/rf_rd_data[36]       -8.3     1.1   -8.5         +9.4        -0.2
g_slice[6].u_slice/rf_rd_data[7]        -8.3     1.1   -8.5         +9.4        -0.2
g_slice[6].u_slice/rf_rd_data[45]       -8.2     1.2   -8.4         +9.4        -0.2
g_slice[7].u_slice/rf_rd_data[231]      -8.1     1.6   -8.3         +9.6        -0.2
g_slice[6].u_slice/rf_rd_data[0]        -8.0     1.3   -8.3         +9.3        -0.2
g_slice[6].u_slice/rf_rd_data[9]        -7.9     1.5   -8.1         +9.4        -0.2
g_slice[6].u_slice/rf_rd_data[157]      -7.9     1.5   -8.1         +9.4        -0.2
g_slice[6].u_slice/rf_rd_data[33]       -7.9     1.6   -8.1         +9.4        -0.2
g_slice[6].u_slice/rf_rd_data[23]       -7.7     1.7   -7.9         +9.4        -0.2
g_slice[6].u_slice/rf_rd_data[136]      -7.7     1.8   -7.9         +9.4        -0.2
g_slice[6].u_slice/rf_rd_data[72]       -7.6     1.7   -7.9         +9.4        -0.2
g_slice[7].u_slice/rf_rd_data[150]      -7.6     2.1   -7.8         +9.7        -0.2
g_slice[7].u_slice/rf_rd_data[247]      -7.6     2.1   -7.8         +9.7        -0.2
g_slice[7].u_slice/rf_rd_data[216]      -7.5     2.0   -7.7         +9.5        -0.2
g_slice[7].u_slice/rf_rd_data[211]      -7.5     2.2   -7.7         +9.7        -0.2
g_slice[7].u_slice/rf_rd_data[236]      -7.5     2.3   -7.7         +9.7        -0.2
g_slice[7].u_slice/rf_rd_data[166]      -7.4     2.2   -7.6         +9.6        -0.2
g_slice[6].u_slice/rf_rd_data[208]      -7.4     2.1   -7.6         +9.5        -0.2
==================================  ========  ======  =====  ===========  ==========

7. Not run or not checked
=========================

* The top was not laid out again. Its final stage ran by hand on the copy
  from the extraction on, on the final DEF of ``7b26538``. In CI the top is
  built on slice views written from the new final SPEF, so its figures
  there can differ a little.
* Only sign-off's slack group ran, in both modes at SS, TT and FF. The
  shift mode and the TT corner were not set beside the flow. On this top
  sign-off reads -5.1 ps of setup at SS and -8.6 ps of hold at FF, where
  the pending rows of sign-off give run 022's figures. Those rows were not
  changed.
* The setup ECO judges its swaps on both corners with the reference
  register chosen before extraction, so it still reads the request inputs'
  hold about 7 ps better than sign-off.
* The flat timing check still loads both corners in one session. It ran on
  this top with the router's parasitics and with the new final SPEF of both
  levels. Its worst setup at SS in the functional mode moved from -11.4 to
  -18.6 ps and its worst hold at FF from +1.4 to -4.8 ps, and every strip
  traverse passes. The pending row of flat timing, from run 022, was not
  changed. The slice views written from the new SPEF have 1.3 ps more
  insertion delay at SS and FF. The top was not timed on them.
* With the same parasitics, register-to-register ends with 40 ps or more of
  slack, at the SRAM pins and the writeback registers, still differ by up
  to 11 ps. A setting of the router's own for cells with several switching
  inputs moved some of them by up to 8 ps and was left as it is. The cause
  was not found.
