.. ==========================================================================
.. 008_sram_clocks_and_taps.rst
.. SRAM clocks on the core tree and capture taps
.. ==========================================================================

======================================
Run 008: SRAM clocks and capture taps
======================================

1. Cause
========

Run 007 failed equivalence because SRAM clock pins hung on gated leaves,
and 637 capture registers on the south bus missed hold because their nets
are kept from repair.

2. Fix
======

The tree stage now walks each SRAM's own clock net through the tree
buffers and stops at clock gates, so an SRAM joins only a leaf of the
ungated core clock. The four SRAMs landed on leaves 28.5 to 83.3 um away.
Each capture register on ``ret_in``, ``ctl_in`` and ``rst_in_n`` gets a
``BUFx2`` tap after the tree, and hold repair pads the tap's net. The
crossings keep their one bus cell.

3. Result
=========

The netlist of ``9_final`` is equivalent to the RTL with ``scan_en`` held
at 0. Hold after the tree went from -29.4 to +1.1 ps. At global route it
was 0.8 ps, and on extracted wires -2.9 ps. The detailed router left one
violation, a V5 cut spacing at the south edge::

   violation type: Cut Spacing
           srcs: net:req_out[214]
           bbox = (88.2960, 0.0640) - (88.3200, 0.0960) on Layer V5

============== ========= =========
Figure         Run 007   Run 008
============== ========= =========
WNS (ps)       -32.5     -24.7
TNS (ns)       -16.5     -16.4
hold (ps)      -41.0     -2.9
overflow       3977      3804
DRC            0         1
area (um2)     9461      9599
equivalence    fails     passes
============== ========= =========

4. Not checked
==============

Sign-off timing was not run on this layout. The violation did not recur in
run 009 and was not studied further.
