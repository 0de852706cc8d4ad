.. ==========================================================================
.. 026_reset_and_final_layouts.rst
.. Synchronized resets and the layouts taken to sign-off
.. ==========================================================================

===================================================
Runs 030 to 032: synchronized resets, final layouts
===================================================

1. Cause
========

The crossing check named ``core_rst_n`` reaching the D inputs of the core's
synchronous-reset flops through the asynchronous clear of the synchronizer
(design review C4). The reset scheme was changed so that both resets are
synchronized on assertion and release, and a review of the change found a
cut fabric write that still reached the core and register-file writes after
a short core reset (design review C14 and C15). Each of these changed the
top's RTL, so the top was synthesized and laid out again. The slice's whole
sign-off then missed setup by 0.08 ps on one register-file output.

2. Fix
======

* Both resets pass two-stage synchronizers with no clear, the slice reset
  register has no clear, and ``fab_rst_n`` has its own synchronizer
  (``a605a02``). Three core assertions that look back over several edges
  wait until the core has been out of reset for all of them (``931da6f``).
* A written register value goes into a register image only two fabric
  edges after it lands (``92a5349``). The interface asks for a core reset
  of at least 5 cycles (``8bd9891``).
* The slice's ECO gives the port buffer of a late output a faster
  threshold or the next faster size and routes the changed nets again
  (``9d4f7a7``, ``0b07dcf``).
* The top's repair gives the buffers in front of slice 0's return, control
  and reset inputs a strong size (``0bc5227``), so that the view's lumped
  pin capacitance no longer slows them.

3. Result
=========

The figures below are from the flow's timer at the final stage, setup at
SS and hold at FF. The window of the register-file read inputs is the
least setup slack plus twice the hold slack over a slice's 256 inputs.

==============================  ==========  ==========  ==========
Figure                          Run 030     Run 031     Run 032
==============================  ==========  ==========  ==========
Commit                          931da6f     0b07dcf     0bc5227
Top setup, flow (ps)            -14.9       -17.7       -20.7
Top hold at FF, flow (ps)       0.4         0.4         0.6
Router violations               8           8           8
Narrowest window (ps)           --          2.7         2.7
View-based return traverse      --          60.4        85.0
==============================  ==========  ==========  ==========

The flow's worst setup paths are register-file outputs of slice 6, which
the flow's timer reads against the early arrival of its reference register
and sign-off against the late one (run 023). The slice's sign-off slack
check passed on run 031's slice at +2.3 ps setup and +4.4 ps hold.

4. Open
=======

Setup at SS still misses on 67 register-file read inputs (up to 8.2 ps in
the flow's timer) where the window is open, because a hold buffer is too
coarse a step. The router keeps 8 markers at slice west pins.
