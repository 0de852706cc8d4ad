.. ==========================================================================
.. 006_tree_after_derate.rst
.. Clock tree on the derate-corrected port budgets
.. ==========================================================================

==============================================
Run 006: clock tree after the derate give-back
==============================================

1. Cause
========

Run 005 left the tree with -55.4 ps of setup and -21.0 ps of hold, mostly
on bus port paths that paid the clock derate on the slice's latency at both
ends. The constraints of ``dea382c`` give 21 ps of it back on the request
output and the return, control and reset input delays. The slice was run
again from synthesis through ``6_cts`` on them.

2. Result
=========

Setup improved by 22 ps and the total by 32 ns, but every remaining miss is
on a bus port. The path classes after the tree are given below, from the
flow's timer with wires estimated from placement.

========================== ========= ========
Path class                 Setup     Hold
========================== ========= ========
``req_in`` to ``req_out``  -13.3     21.2
launch to ``req_out``      -12.4     82.5
``ret_in`` to ``ret_out``  -33.4     18.5
``ctl_in`` to ``ctl_out``  -25.6     19.4
bus input to register      1.5       -29.0
register to register       54.8      1.5
register to ``rf_*``       -5.5      70.0
========================== ========= ========

The worst path is a return crossing. The reference register's clock
arrives 218.7 ps late at launch and 189.5 ps early at capture, a gap of
29.2 ps against the 21 ps given back. The crossing itself takes 75.1 ps
against its 50 ps budget::

   597.7  816.4 v input external delay
    19.0  835.5 v ret_in[609] (in)
    46.4  881.9 v u_return_repeater.g_bit[609].u_buffer/Y (BUFx12f_ASAP7_75t_SL)
     9.7  891.6 v ret_out[609] (out)
   -33.4   slack (VIOLATED)

The hold misses are capture registers on ``ret_in``, ``ctl_in`` and
``rst_in_n``. Their nets are kept from repair so that each crossing keeps
one cell, so hold repair could not pad them, and it left 636 of them (the
repair's message is kept in ``tools/run_excerpts.rst``).

At placement the worst path was ``u_writeback.pending_valid`` to
``u_writeback.rf_wr_data[148]`` at -155.1 ps, through the 256-way select.
Repair after the tree closed it (register to register +54.8 ps), so it
needs no RTL change.

3. Fix
======

Each capture register on the south bus gets a buffer of its own after the
tree (run 008). The derate gap and the crossing delays are budget matters
of the constraints and the bus plan.

============== ========= =========
Figure         Run 005   Run 006
============== ========= =========
WNS (ps)       -55.4     -33.4
TNS (ns)       -54.9     -22.8
hold (ps)      -21.0     -29.0
area (um2)     9425      9436
============== ========= =========

4. Not checked
==============

Hold at the fast corner, which the flow does not load.
