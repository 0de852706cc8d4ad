.. ==========================================================================
.. 016_capture_taps_slvt.rst
.. SLVT capture taps where setup is short
.. ==========================================================================

=========================================
Run 016: SLVT capture taps short of setup
=========================================

1. Cause
========

Run 015 missed setup at sign-off on one capture register by 1.0 ps. Its
tap buffer took 55 ps at the slow corner behind a 66 ps input slew, and
the 40 capture ends nearest to a miss all kept 17 ps or more of hold slack
at the fast corner.

2. Fix
======

After hold repair on global routes, a capture tap whose path keeps less
than 10 ps of setup slack at the slow corner in the flow's timer, and at
least the 10 ps hold margin at the fast one, takes its SLVT twin. The
cell has the same footprint, so nothing moves.

3. Result
=========

60 taps were swapped, and the SLVT share went from 14.7% to 15.0%. The run
went to routed GDS in the separate build tree with no router violation.
Its sign-off run (``slack``, ``electrical``, ``placement``, ``grid``,
``routing``) passed every item but ``port_buffers``, which fails on the
1024 request ports alone.

============================ ========== ========== ========== ==========
Figure                       Whole run  Run 014    Run 015    Run 016
============================ ========== ========== ========== ==========
setup, func, SS (ps)         -8.9       -7.2       -1.0       0.4
setup, shift, SS (ps)        -2.4       -7.2       -1.0       0.4
ends missing setup, func     122        22         1          0
worst hold, all corners (ps) 0.3        2.5        1.0        2.4
port_buffers (ports)         1024       1024       1024       1024
supply shapes outside die    yes        none       none       none
flow WNS, final (ps)         -25.5      -28.6      -28.3      -28.0
flow TNS, final (ns)         -13.7      -11.7      -11.8      -11.6
============================ ========== ========== ========== ==========

The worst setup end of run 016 is the ``ret_in[532]`` to ``ret_out[532]``
crossing. The flow's own WNS is a return crossing too, which its timer
reads about 25 ps worse than sign-off does.

4. Not checked
==============

These layouts were built against the register-file budget of 507 ps.
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` were stopped
before they finished, because the slice constraints moved the
register-file budget to 534 ps meanwhile. Run 017 repeats the run in the
main build on those constraints. DRC, LVS, IR drop and equivalence were
not run.
