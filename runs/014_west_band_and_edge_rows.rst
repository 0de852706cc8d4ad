.. ==========================================================================
.. 014_west_band_and_edge_rows.rst
.. Register-file band, edge rows and read input hold
.. ==========================================================================

=====================================================
Run 014: register-file band, edge rows and read hold
=====================================================

1. Cause
========

The slice's whole sign-off run, on the layout of ``5edcc6e``, passed the
layout checks but failed setup at the slow corner in both modes.

=========================== ============ =====================================================
Item                        Figure       Worst path and ends
=========================== ============ =====================================================
setup, func, SS             -8.9 ps      ``rf_rd_data[105]`` to ``u_reader.stage_data[105]``,
                                         122 of 12584 ends, 544 ps in all
setup, shift, SS            -2.4 ps      ``ret_in[381]`` to ``u_capture.write_data[290]``,
                                         1 end
=========================== ============ =====================================================

Of the 122 functional ends, 121 were register-file read registers. Their
inputs had short wires but passed four ``BUFx4`` cells, the port buffer
and three hold buffers::

                              0.5070    0.7167 v input external delay
     1    0.8522    0.0155    0.0018    0.7185 v rf_rd_data[105] (in)
     1    0.5314    0.0149    0.0407    0.7591 v hold9413/Y (BUFx4_ASAP7_75t_R)
     1    1.9045    0.0180    0.0432    0.8023 v input7/Y (BUFx4_ASAP7_75t_R)
     1    0.7525    0.0154    0.0425    0.8449 v hold8104/Y (BUFx4_ASAP7_75t_R)
     1    0.6696    0.0152    0.0410    0.8859 v hold8105/Y (BUFx4_ASAP7_75t_R)
                                       -0.0089   slack (VIOLATED)

Sign-off read 34.3 ps of hold slack on the same path at the fast corner,
so one hold buffer (17 ps there, 42 ps at the slow corner) was more than
hold needed. The tree stage had added two, and hold repair on global
routes the third, while the path met hold at both corners but not the
10 ps margin. 67 of the 256 read registers also lay 10 to 60 um from the
west edge.

The VSS straps on M5 ran 23 nm past the north and south die edges, down
to the via stacks on the edge rails.

2. Fix
======

The outermost rows are left out, so that no rail lies on the die edge.
The register-file port registers other than the write data registers join
an inclusive region 12 um wide along the west edge, with their port
buffers, found from the ``rf_*`` port nets (626 cells). At global route,
each ``rf_rd_data`` input that meets hold at both corners has the nets
from its pin to its register kept from hold repair.

3. Result
=========

The run went to routed GDS in a separate build tree, with no router
violation. Every read register lies within 12 um of the west edge, and the
``grid`` and ``placement`` checks passed with every supply shape inside
the die. The sign-off run (``slack``, ``electrical``, ``placement``,
``grid``, ``routing``) gave these results.

=========================== ============ =====================================================
Item                        Figure       Worst path and ends
=========================== ============ =====================================================
setup, func and shift, SS   -7.2 ps      ``ret_in[569]`` to ``u_capture.write_data[478]``,
                                         22 ends, 36.5 ps in all
hold, all corners           2.5 ps       a scan input of a staging register
port_buffers                1024 ports   ``req_in`` and ``req_out``, at the request OR gates
=========================== ============ =====================================================

The read inputs left the list of misses, the worst of them with 36 ps of
setup slack in the flow's timer. All 22 misses were south bus capture
registers, and the two worst had a hold buffer from the same repair on
global routes behind their tap buffer::

               567.7  782.5 ^ input external delay
  12.6   61.0   30.1  812.6 ^ ret_in[569] (in)
   0.5   12.7   42.3  854.8 ^ capture_tap3804/Y (BUFx2_ASAP7_75t_R)
   0.6   10.6   25.3  880.1 ^ hold9572/Y (BUFx2_ASAP7_75t_R)
                       -7.2   slack (VIOLATED)

The six worst of those ends still had 20 to 23 ps of hold slack at the
fast corner, which run 015 takes up.

4. Not checked
==============

``clocks``, ``sdc``, ``constrained`` and ``exceptions`` were not run, nor
DRC, LVS, IR drop or equivalence.
