.. ==========================================================================
.. 011_top_tree.rst
.. Top clock tree on the routed slice's views
.. ==========================================================================

==========================================
Run 011: top clock tree and slice balance
==========================================

1. Cause
========

The slice views were written from the routed slice with ideal clocks, so
the model's clock tree paths were zero and the top could not see the
slice's insertion delay::

      timing_type : max_clock_tree_path;
      cell_rise(scalar) { values("0.00000"); }

The first top tree was then built with the views written with propagated
clocks and the slice's extracted parasitics (insertion 155 to 277 ps at
the slow corner, mean 175). The tree builder counted that insertion and
built the branch to the slices in the west column, eight levels deep, but
left the slice registers 53 ps ahead of the top's. The register-file inputs
are timed from the top's mean and captured in the slices, and failed::

    Startpoint: rf_rd_data[867] (input port clocked by core_clk)
    Endpoint: g_slice[3].u_slice
           -48.0   slack (VIOLATED)

2. Fix
======

Each slice clock pin gets clock buffers in front of it, in the column
beside the pin, until its registers (pin arrival plus the slice's own mean
insertion from its view) meet the top mean within half a buffer. The
offset aimed at is the mean of the slow and fast corners', since wires
weigh more at the slow one. The nets from the top region to the slice pins
are kept on M7. The request capture registers have their own clock gate,
and its clock is delayed by whole buffers until the traverse from slice 7
keeps 20 ps. Their next stage is a short hop to the sampler output
registers.

3. Result
=========

The figures are the flow's own, at the slow corner unless named, with
wires estimated from placement.

=============================== =========== ===========
Figure                          First tree  Run 011
=============================== =========== ===========
Slice less top, slow (ps)       -52.8       -2.0
Slice less top, fast (ps)       not run     -0.8
Delay buffers at slice pins     0           1 to 2 a slice
Request capture delay buffers   0           1
Request traverse (ps)           +36.1       +32.2
Return traverse (ps)            +59.1       +72.9
Control traverse (ps)           +50.6       +53.2
WNS after tree repair (ps)      -48.0       -27.0
=============================== =========== ===========

The first tree ran on the earlier slice views and floorplan, so only its
balance and traverse figures compare directly.

4. Not checked
==============

Hold was repaired at the slow corner alone in the first tree. The traverse
figures rest on the slice's timing model, not on flat timing of both
levels.
