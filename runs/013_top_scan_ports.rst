.. ==========================================================================
.. 013_top_scan_ports.rst
.. Scan port hold and buffers at the top
.. ==========================================================================

==========================================
Run 013: scan port hold and port buffers
==========================================

1. Cause
========

The sign-off timing run on run 012's layout failed these items::

    fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_in[10], ...
    fail setup/func/SS: -0.032773 ns, rf_rd_data[1897] to g_slice[7].u_slice/rf_rd_data[105];
         1701 of 34898 endpoints miss
    fail hold/func/FF: -0.007183 ns, rf_rd_data[1648] to g_slice[6].u_slice/rf_rd_data[112];
         88 of 34892 endpoints miss
    fail hold/shift/SS: -0.071858 ns, scan_in[1] to u_core.u_completion.queue[11][2]$_DFFE_PP_/SI
    fail hold/shift/FF: -0.053822 ns, scan_in[7] to u_core.u_completion.queue[38][3]$_DFFE_PP_/SI

The layout constraints made the scan ports fully false at the functional
period, so no hold repair reached the first flop of a chain, and repair
had removed the port buffers that the stitch put on 14 scan ports. The
early check also found no reason on one crossing exception, and its reader
took no ``-regexp`` port list, which left 79 scan inputs without a delay.

2. Fix
======

Only the setup of the scan ports is false at the functional period. The
scan port buffers are kept from repair. The core scan ports are listed one
by one, and each crossing exception has its own comment.

3. Result
=========

The figures are the flow's own at the final stage, with extracted
parasitics.

=============================== ============ ============
Figure                          Run 012      Run 013
=============================== ============ ============
WNS (ps)                        -39.2        -43.3
TNS (ns)                        -28.1        -46.0
Hold (ps)                       3.0          4.1
Failing ends                    1759         2106
Hold buffers, tree and route    6779         7000
Router violations               48           48
Request traverse (ps)           +61.5        -4.2
Return traverse (ps)            +84.7        +106.2
Control traverse (ps)           +86.5        +121.6
Slice less top, slow (ps)       +9.2         +2.4
Slice less top, fast (ps)       +5.8         +1.0
=============================== ============ ============

Of the 2106 failing ends, 1973 are register-file inputs captured in the
slices, 132 are register-file outputs and one is bit 469 of the request
capture register. The request traverse lost its
margin to three hold buffers (112 ps at the slow corner) that repair put
in front of the request capture register of bit 469. That register is
shared by the launch of every slice, and the slice 0 path sets its hold.
The capture registers' clock also came 26 ps ahead of the top mean in this
tree, where slice 7's registers are 25 ps behind it.

The sign-off timing run on run 013's layout passed ``electrical``, with
every scan port buffered, and no hold from a scan port misses any more.
Its ``slack`` item failed on the register-file inputs alone::

    fail setup/func/SS: -0.035048 ns, rf_rd_data[1385] to g_slice[5].u_slice/rf_rd_data[105];
         1834 of 34898 endpoints miss, by 33.26 ns in all
    fail hold/func/FF: -0.011063 ns, rf_rd_data[1904] to g_slice[7].u_slice/rf_rd_data[112];
         190 of 34972 endpoints miss, by 0.6252 ns in all

The shift mode shows the same hold misses, and one end misses hold by
0.9 ps at the typical corner. The early run on run 013's placement passed
``lock``, ``placement``, ``sdc``, ``constrained`` and ``exceptions``.

4. Not checked
==============

Why hold repair padded the request bus in this run and not in run 012 was
not traced. DRC, LVS, antennas and IR drop of the merged GDS were not run.
