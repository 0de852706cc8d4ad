.. ==========================================================================
.. 015_capture_hold_kept.rst
.. South bus capture paths kept from hold repair on routes
.. ==========================================================================

======================================================
Run 015: capture paths kept from hold repair on routes
======================================================

1. Cause
========

In run 014 all 22 setup misses at sign-off were south bus capture
registers, worst -7.2 ps. The worst ones had a hold buffer behind their
tap buffer (25 ps at the slow corner), added by hold repair on global
routes, and kept 20 to 23 ps of hold slack at the fast corner with it.

2. Fix
======

The ports whose nets are kept from hold repair on global routes are now
``ret_in``, ``ctl_in`` and ``rst_in_n`` as well as ``rf_rd_data``. The
bus nets themselves were kept from repair already, so the walk goes on
through the tap buffer and any hold buffers to the capture registers. A
port is taken only where its paths meet hold at both corners in the
flow's timer (1646 nets).

3. Result
=========

The run went to routed GDS in the separate build tree, with no router
violation and the same cell count up to global route as run 014. The
sign-off run (``slack``, ``electrical``, ``placement``, ``grid``,
``routing``) failed on one setup end and on the request ports.

=========================== ============ =====================================================
Item                        Figure       Worst path and ends
=========================== ============ =====================================================
setup, func and shift, SS   -1.0 ps      ``ret_in[473]`` to ``u_capture.write_data[382]``,
                                         1 end
port_buffers                1024 ports   ``req_in`` and ``req_out``, at the request OR gates
=========================== ============ =====================================================

The one miss has no hold buffer. Its port net carries 14.1 fF, so the
tap buffer's input slew is 66 ps and its delay at the slow corner 55 ps,
and its register is clocked 30 ps ahead of the reference register::

               567.7  783.7 ^ input external delay
  14.1   66.5   33.9  817.6 ^ ret_in[473] (in)
   0.6   15.5   55.4  873.0 ^ capture_tap3900/Y (BUFx4_ASAP7_75t_R)
               186.0  926.7   clock network delay (propagated)
                       -1.0   slack (VIOLATED)

The 40 capture ends with the least setup slack (-1.0 to 7.0 ps) all kept
17 to 23 ps of hold slack at the fast corner at sign-off. The flow's own
repair had sized the tap up but left it RVT. Setup repair works from the
worst end, which is a return crossing that it may not change.

4. Not checked
==============

The run's ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks
were stopped before they finished, to keep within four threads while
run 016 was checked. DRC, LVS, IR drop and equivalence were not run.
