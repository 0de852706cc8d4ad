.. ==========================================================================
.. 018_sram_edge_keepout.rst
.. Bus pins kept off the SRAM pin edges, not taken
.. ==========================================================================

===============================================
Run 018: bus pins off the SRAM pin edges
===============================================

1. Cause
========

Run 017 missed three return crossings by up to 5.9 ps, all with pins 2.3
to 5.4 um east of the pin edge of SRAM 3. On M5 below the SRAM top, the
SRAM pin nets of run 017 had 361, 221 and 182 wire segments in the first,
second and third um beside a pin edge, and 60 to 120 per um beyond it.

2. Fix tried
============

The bus pins kept 6 um off each channel mouth in place of 2 um, which
left 2424 free M5 tracks for the 1154 bus bits in place of 2731. The run
used run 017's synthesis and went to routed GDS in the separate build
tree.

3. Result
=========

The crossings passed, but the moved pins changed the capture paths, and
hold repair on global routes gave several control inputs two hold buffers
each. The sign-off run (``slack``, ``electrical``, ``placement``,
``grid``, ``routing``) was worse than run 017.

=========================== ============ =====================================================
Item                        Figure       Worst path and ends
=========================== ============ =====================================================
setup, func and shift, SS   -18.9 ps     ``ctl_in[1]`` to ``u_control.ctl_q[1]``, 9 ends,
                                         105 ps in all
hold, func and shift, FF    -0.5 ps      ``ret_in[606]`` to ``u_capture.write_slot[3]``, 1 end
port_buffers                1024 ports   ``req_in`` and ``req_out``, at the request OR gates
=========================== ============ =====================================================

The change was not committed, and run 017 stays the hand-off. The flow's
own WNS was -26.7 ps and TNS -13.1 ns, against -37.4 ps and -17.8 ns in
run 017, so the flow's timer did not foresee the sign-off result.

4. Not checked
==============

``clocks``, ``sdc``, ``constrained`` and ``exceptions`` were not run, nor
DRC, LVS, IR drop or equivalence.
