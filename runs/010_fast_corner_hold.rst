.. ==========================================================================
.. 010_fast_corner_hold.rst
.. Hold at the fast corner and SRAM clock buffers
.. ==========================================================================

=================================================
Run 010: fast-corner hold and SRAM clock buffers
=================================================

1. Cause
========

At sign-off, run 009 missed hold at the fast corner by 11.9 ps on 593
ends, most of them SRAM inputs. The flow repaired hold at the slow corner
alone, and three SRAMs hung on one leaf buffer with a 130 ps clock slew.

2. Fix
======

From the tree on, every stage loads the fast corner beside the slow one,
so hold repair works at both. Each SRAM clock pin gets a ``BUFx12`` at the
pin, driven from the input of the nearest ungated leaf. Hold repair then
added about 3600 buffers and stopped at its buffer limit with every end
above 0 ps, some under the 10 ps margin. The detailed router left one V5
cut spacing at ``req_out[168]``, where the route jogged between adjacent
M5 tracks over the SRAM row. The route stage now routes the nets of such
markers afresh, which cleared it.

3. Result
=========

The routed slice is equivalent to the RTL and has no router violation.
The SLVT share is 15.9% (3322 of 20921 cells). The sign-off timing run
(``slack``, ``electrical``, ``clocks``, ``sdc``, ``constrained``,
``exceptions``) failed on these items.

=========================== ============ =====================================================
Item                        Figure       Worst path or ports
=========================== ============ =====================================================
port_buffers                1024 ports   ``req_in`` and ``req_out``, at the request OR gates
setup, func and shift, SS   -23.2 ps     ``ret_in[472]`` to ``u_capture.write_data[381]``, 608 ends
hold, func and shift, TT    -2.4 ps      ``ret_in[170]`` to ``u_capture.write_data[79]``, 60 ends
hold, func and shift, FF    -5.8 ps      ``ret_in[607]`` to ``u_capture.write_slot[4]``, 402 ends
=========================== ============ =====================================================

``clocks``, ``constrained`` and ``exceptions`` passed, so the clock slew
miss of run 009 is gone. ``sdc`` failed on the same six budget items as in
run 009 (``slice_id`` input delay, no driver budget for ``core_clk``, no
budgets in the shift mode).

Every remaining timing miss is a south bus input into a capture register.
At the slow corner the worst one is clocked 33.5 ps ahead of the reference
register, and its budget of 121 ps holds the input wire, the tap buffer and
the setup time but not that skew::

                              0.5977    0.8188 ^ input external delay
     2   14.3035    0.0673    0.0347    0.8535 ^ ret_in[472] (in)
     1    0.5523    0.0131    0.0442    0.8977 ^ capture_tap3407/Y (BUFx2_ASAP7_75t_R)
                    0.0254    0.0019    0.9283 ^ u_capture.write_data[381]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0317    0.8746   library setup time
                                       -0.0232   slack (VIOLATED)

At the fast corner the worst hold end is clocked 21 ps after the
reference register. The capture registers thus spread over about 55 ps of
clock arrival, which no single tap delay fits. The flow's own timer does
not see this class as sign-off does, because it reads the return crossings
25 ps worse and its setup repair stops at them.

============== ========= =========
Figure         Run 009   Run 010
============== ========= =========
WNS (ps)       -25.3     -30.8
TNS (ns)       -17.1     -22.3
hold (ps)      3.3       1.7
area (um2)     9700      9942
SLVT share     20.2%     15.9%
sign-off setup -23.8     -23.2
sign-off hold  -11.9     -5.8
clocks         fails     passes
============== ========= =========

4. Not checked
==============

DRC, LVS, antennas and IR drop of the GDS were not run, nor sign-off's
routing check. Hold at the fast corner in the flow rests on estimated wires
at the tree and on extracted wires only at the final stage.
