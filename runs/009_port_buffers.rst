.. ==========================================================================
.. 009_port_buffers.rst
.. Port buffers, launch registers and sign-off timing
.. ==========================================================================

===============================================
Run 009: port buffers and fast launch registers
===============================================

1. Cause
========

The sign-off timing run on run 007's layout failed ``port_buffers`` on
1672 ports and ``output_setup`` on ``req_out`` by 12.4 ps. Placement repair
had sized the launch registers down to ``SDFHx1`` while their paths met on
ideal clocks, and the later repairs never sized them up again.

2. Fix
======

The register-file, strap and test inputs and the register-file outputs get
a ``BUFx4`` port buffer before global placement, and the scan ports get one
once the chains are stitched. After the tree the launch registers return to
``SDFHx4`` SLVT and are kept from repair, as their inverters are from the
start.

3. Result
=========

The routed slice is equivalent to the RTL and the router left no
violation. Launch to ``req_out`` went from -12.4 to +2.9 ps in the flow's
timer after the tree, and passes at sign-off. The sign-off timing run
(``slack``, ``electrical``, ``clocks``, ``sdc``, ``constrained``,
``exceptions``) failed on these items.

=========================== ============ =====================================================
Item                        Figure       Worst path or ports
=========================== ============ =====================================================
port_buffers                1024 ports   ``req_in`` and ``req_out``, at the request OR gates
setup, func and shift, SS   -23.8 ps     ``ret_in[608]`` to ``u_capture.write_slot[5]``, 507 ends
hold, func and shift, SS    -1.5 ps      ``ctl_in[20]`` to ``u_control.ctl_q[20]``, 8 ends
hold, func and shift, TT    -5.5 ps      same, 108 ends
hold, func and shift, FF    -11.9 ps     ``g_pair[1].u_pair.hold_slot[5]`` to an SRAM
                                         ``addr_in``, 593 ends
=========================== ============ =====================================================

``constrained`` and ``exceptions`` passed. ``clocks`` failed on the clock
slew at the typical corner, 70.2 ps against 60 ps at
``g_pair[0].u_pair.hold_valid`` (3 of 5760 pins), in both modes. ``sdc``
failed on six items that the port budgets of the sign-off configuration
decide: ``slice_id`` has an input delay of 0 ns in the functional mode, no
budget gives the driver of ``core_clk``, and in the shift mode no budget
covers the bus and register-file ports, whose entries name the functional
mode only.

The setup misses are capture registers behind their tap buffers, clocked
about 30 ps ahead of the reference register. The fast-corner hold misses
are SRAM inputs. Three SRAMs shared one leaf buffer 31 to 87 um away, which
drove 97 fF and gave a 130 ps clock slew at the fast corner::

     6   96.6076    0.0436    0.0296    0.1390 ^ clkbuf_leaf_18_core_clk/Y (BUFx12_ASAP7_75t_SL)
                    0.1296    0.0566    0.1956 ^ g_pair[1].u_pair.g_sram[1].u_sram.u_macro/clk (fakeram7_64x256)

The flow repaired hold at the slow corner alone.

============== ========= =========
Figure         Run 008   Run 009
============== ========= =========
WNS (ps)       -24.7     -25.3
TNS (ns)       -16.4     -17.1
hold (ps)      -2.9      3.3
DRC            1         0
area (um2)     9599      9700
SLVT share     22.0%     20.2%
============== ========= =========

4. Not checked
==============

DRC, LVS, antennas and IR drop of the GDS were not run.
