.. ==========================================================================
.. 017_slice_handoff.rst
.. Slice hand-off on the 534 ps register-file budget
.. ==========================================================================

===================================================
Run 017: slice hand-off on the 534 ps budget
===================================================

1. Cause
========

While runs 014 to 016 were checked, the slice constraints gave the
register-file ports 534 ps outside the slice in place of 507 ps, so that
the top's own clock derate fits (``cfe633c``). The hand-off layout and its
views had to be rebuilt in the main build on those constraints, with the
flow of runs 014 to 016.

2. Fix
======

Nothing in the flow changed from run 016. Synthesis ran again, because it
reads the slice constraints. The views were written from the final stage
(``make slice-views SLICE_VIEW_STAGE=final``).

3. Result
=========

The slice routed with no router violation. The flow swapped 398 capture
taps to SLVT and kept 1772 port nets from hold repair on global routes.
The SLVT share is 19.3% (4092 of 21228 cells). Every register ends at or
above 0 ps of setup slack at sign-off, the register-file read inputs
included. The sign-off run (``slack``, ``electrical``, ``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``placement``, ``grid``,
``routing``) failed on these items.

=========================== ============ =====================================================
Item                        Figure       Worst path and ends
=========================== ============ =====================================================
output_setup, func, SS      -5.9 ps      ``ret_in[499]`` to ``ret_out[499]``, 3 of 1456
                                         ends, 8.2 ps in all
output_setup, shift, SS     -5.9 ps      same
port_buffers                1024 ports   ``req_in`` and ``req_out``, at the request OR gates
=========================== ============ =====================================================

The three misses are return crossings whose pins lie 2.3 to 5.4 um east
of the pin edge of SRAM 3 (``g_pair[1].u_pair.g_sram[1]``). The detailed
router took their M5 tracks over the SRAM for other nets, among them
``ret_in[489]``, ``ret_in[491]`` and a hold buffer's net to the SRAM's
``wd_in[224]``. ``ret_in[499]`` then ran from its pin east to x = 193 um
and back on M6, about 50 um longer than straight, and its port net carries
16.4 fF::

                              0.5677    0.7865 v input external delay
     2   16.3881    0.0626    0.0371    0.8236 v ret_in[499] (in)
     1   13.8546    0.0211    0.0309    0.8546 v u_return_repeater.g_bit[499].u_buffer/Y (BUFx12f_ASAP7_75t_SL)
                    0.0338    0.0089    0.8634 v ret_out[499] (out)
                                       -0.0059   slack (VIOLATED)

``placement``, ``grid``, ``routing``, ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` passed, and ``electrical`` failed on
the request ports alone. The same crossings passed in run 016, whose routing differed. Run 018
kept the bus pins further from the SRAM pin edges, which cleared them but
moved the capture paths into larger misses. The miss is left open.

============================ ========== ========== ==========
Figure                       Whole run  Run 016    Run 017
============================ ========== ========== ==========
register-file budget (ps)    507        507        534
setup, SS, registers (ps)    -8.9       passes     passes
setup, SS, outputs (ps)      passes     0.4        -5.9
worst hold, all corners (ps) 0.3        2.4        2.4
flow WNS, final (ps)         -25.5      -28.0      -37.4
flow TNS, final (ns)         -13.7      -11.6      -17.8
SLVT share                   15.8%      15.0%      19.3%
============================ ========== ========== ==========

4. Not checked
==============

``make equiv-tsr_slice`` proved the final netlist equal to the RTL with
``scan_en`` held at 0. DRC, LVS, IR drop and power of the new GDS were not
run, nor the bench on its netlist.
