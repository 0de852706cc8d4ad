.. ==========================================================================
.. 022_top_on_station.rst
.. Top on the station slice, with its supply pins on M9
.. ==========================================================================

===================================================
Run 022: top on the station slice
===================================================

1. Cause
========

The top of run 019 missed its static IR drop (5.0% against its 2% share,
fed only at M8 pins), one slew (367 ps against 320 ps), hold at FF on
register-file inputs (-9.9 ps), setup on register-file inputs (-5.0 ps),
gate-level simulation from random starts, and its routing check at two west
pins of every slice. The slice of run 021 then changed its request bus,
its outline abstract and its timing views, so the top had to be rebuilt on
it.

2. Fix
======

The changes are listed below.

* Every M9 strap is a supply pin of the top (``3631787``), so the grid is
  fed from above as a chip's grid would feed it.
* Placement repairs the slew of the ``test_mode`` tree with its case
  analysis lifted, and keeps the tree from later repair (``c5d0118``). The
  flow holds ``test_mode`` at 0, so its timer saw no slew on that tree.
* A repair stage after detailed routing extracts the layout, gives the
  buffers on the register-file read inputs their SLVT twins and repairs
  setup and hold on both corners with SLVT buffers, in two rounds with
  incremental and detailed routing (``70a7471``).
* The top's slice reset register is cleared with the core reset
  (``45607f5``), so the slices see a reset from its assertion.
* The top's constraints take no path through both request pins of the
  station slice, whose view keeps the feed arc of the other positions.
* A strip of 0.108 um west of each slice holds top cells and M2 and M3
  wires off the slice abstract's new west keep-out (``c6d9975``). Without
  it, the first route left 64 router violations at that edge.

3. Result
=========

The layout was built at commit ``d42c393`` with ``THREADS=5``. Its flow
figures are given below, against run 019.

============================== ============== ==============
Figure                         Run 019        Run 022
============================== ============== ==============
flow WNS, final (ps)           -7.1           -124.4
flow TNS, final (ns)           -0.3           -10.4
worst hold, flow (ps)          -5.0           0.5
global route overflow          30             2
router violations              37             16
design area (um2)              128892 (84%)   129210 (84%)
SLVT share                     7.6%           14.7%
============================== ============== ==============

The flow's worst paths are the return bus into slice 7. The slice's timing
view gives each ``ret_in`` pin a setup time of 217 to 235 ps, where the
slice itself times the same capture at about -100 ps::

    0.0  787.2 ^ ret_in[42] (in)
   21.4  808.6 ^ u_return_repeater.g_bit[42].u_buffer/Y (BUFx12f_ASAP7_75t_SL)
   30.0  838.6 ^ capture_tap5198/Y (BUFx2_ASAP7_75t_SL)
          32.7   slack (MET)

The view changed so when the capture registers moved behind the slice's
repeater in run 021. A trial build with the capture in front of the
repeater gave -120 ps, as the views before it did. Leaving out the output
delays of ``ret_out`` or the slice's one exception with ``-through``, and
the ECO's LVT swaps, did not change the figure. Its cause in the view
writer is not found, so the top's setup on these paths is not meaningful,
and the project's flat timing stands in for it.

4. Flat timing
==============

``make flat-timing`` on the netlists and parasitics of both levels gave
the figures below in the functional mode.

=============================== ==========
Check                           Slack (ps)
=============================== ==========
setup, slow, worst              -43.8
hold, slow                      13.0
hold, fast                      2.1
request traverse, setup         103.0
request station traverse, setup 183.9
return traverse, setup          120.1
control traverse, setup         73.6
=============================== ==========

The worst paths are top paths in the tag allocator (-43.8 ps) and the
packetizer (-40.9 ps), and a register-file output of slice 2 (-26.6 ps).

5. Whole sign-off
=================

The whole sign-off command ran on this layout. These checks had ended
when this record was written::

    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  crossings    6 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.0239 % (at most 2), 14.2 mV at g_slice[7].u_slice
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed

Lock, placement, size, structure, grid and macros passed as well. The
crossing item is the reset row listed as ``tool:``. The IR row was added to
the pending list after the run had started. Slack, electrical, clocks,
sdc, constrained, exceptions, levels and the record had not ended, so the
top has no row in ``runs/signoff.csv``. A run of the timing checks alone on
the same layout gave::

    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    FAIL  slack        38 of 42 items passed
            fail setup/func/SS: -0.12216 ns, info_active_mask_q[42] to
            g_slice[7].u_slice/ret_in[42]; 783 of 38523 endpoints miss
            fail hold/func/FF: -0.001046 ns, rf_rd_data[1437] to
            g_slice[5].u_slice/rf_rd_data[157]; 33 endpoints miss

Its electrical check failed only on the old slew row, whose pin now passes.
