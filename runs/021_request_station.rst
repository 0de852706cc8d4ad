.. ==========================================================================
.. 021_request_station.rst
.. Slice with the request-bus station, in its frozen outline
.. ==========================================================================

==================================================
Run 021: slice with the request-bus station
==================================================

1. Cause
========

The whole sign-off of run 020 left the slice on two items. The 1,024
request ports met the bus OR gate with no buffer between
(``electrical:port_buffers``), and three return crossings missed 50 ps by up
to 5.9 ps where the router took their M5 tracks over SRAM 3. A buffer on each
side of seven request crossings would not fit the traverse, and placed
timing had left it 14 ps, under the 30 ps at which the plan takes the
fallback station.

2. Fix
======

The RTL took the station (``45607f5``). Slice 3 registers the request bus,
slices 0 to 2 launch one edge late through the same register, and every
request bit passes an input buffer, an AO221 gate and an output buffer. The
request budgets became 160 ps for a launch and 100 ps for a crossing. The
layout flow then changed as follows.

* The three cells of each request bit are fixed in a seven-row request band,
  and the 1,024 launch and station registers get the fast flop and inverter
  (``654ba61``, ``da3e479``).
* The slice keeps its routing and cells 0.24 um off its west edge on M2, M3,
  M5 and M6, and its abstract carries the strip (``ac323a2``). At the top,
  the router had left markers at two west pins of every slice.
* The bus nets that cross the SRAM row are routed alone before all other
  nets (``88e4d6e``). The global router had handed their M5 tracks over
  SRAMs 2 and 3 to SRAM pin nets and detoured 232 of them.
* Two trial builds grew the slice to 81.0 um, because the floorplan sized
  the height from the cell area. The height is now the frozen 76.68 um.
  Their worst path ran from the station position register through a 165 ps
  buffer tree to the 512 merge gates. The position registers load a decode
  of the ``slice_id`` strap, so their paths are false, with the assertion
  ``position_static`` (``df1989c``, ``c283d65``, ``072983d``).
* The return beat is captured behind the slice's own repeater, so that the
  long wire from the south pin carries one pin (``515be93``). The capture
  taps, pushed north by the station registers, had raised its load from
  about 10 fF to 16 fF.
* ``slice_id`` keeps a bound of one period with no input delay in place
  of a false path, since sign-off wants every input bound, and is listed
  as a static crossing.
* A setup ECO on the routed database swaps each register below 5 ps of
  setup slack in the flow's timer, whose hold at every input and out of it
  keeps the hold margin, to its LVT twin, and gives a fast register that
  launches a scan hop below 5 ps of hold its next slower twin where its
  setup allows (``666367e`` and later). The hold margin of the flow rose
  from 10 to 14 ps, because scan hops lost about 11 ps of hold between the
  global route and the extracted layout.
* The false path of the position registers runs only through the merge
  gates' enable pins, so that their scan hops stay timed (the flow gate
  found them unconstrained).
* Register-file read inputs are kept from hold repair on global routes
  only if they keep the hold margin. With 0 to 14 ps of estimated slack, 100
  of them ended up to 8.2 ps short at FF in sign-off.

3. Result
=========

The slice routed in its frozen outline with no router violation. Its
figures are given below.

============================== ============== ============== ==============
Figure                         Run 017        Trial build 2  Run 021
============================== ============== ============== ==============
outline (um)                   196.02 x 76.68 196.02 x 81.00 196.02 x 76.68
design area (um2)              9955 (66%)     10656 (67%)    10685 (71%)
SLVT share                     19.3%          23.1%          21.9%
flow WNS, final (ps)           -37.4          -95.9          -27.3
flow TNS, final (ns)           -17.8          -63.2          -20.8
worst hold, flow (ps)          2.5            0.7            6.7
router violations              0              0              0
ECO swaps                      none           none           147
sign-off setup, registers      passes         -10.3 ps       passes
sign-off setup, outputs        -5.9 ps        -73.6 ps       passes
sign-off hold                  passes         -0.6 ps        passes
port_buffers                   1024 ports     passes         passes
============================== ============== ============== ==============

The flow's timer still reads the return crossings 27.3 ps short, because it
charges more derate on the reference clock latency than sign-off does.
Sign-off passes every setup and hold check at every corner in both modes.
On the way, one build kept a single scan hop 1.0 ps short of hold at FF,
after the ECO's swaps had moved the clock pins' load, and the next, with the
narrower false path, left 100 register-file inputs up to 8.2 ps short; the
two changes above cleared both.

4. Whole sign-off
=================

The whole sign-off command ran on this layout, with the figures written to
``runs/signoff.csv``. Its verdict lines were::

    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS tsr_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The main figures are given below.

============================== ==========================================
Figure                         Value
============================== ==========================================
setup slack, worst             +4.4 ps (SS, both modes)
hold slack, worst              +2.5 ps (FF, both modes)
power                          34.5 mW, 27.2 mW of it the four SRAMs
static IR drop                 0.37% (2.6 mV)
clock latency and skew         206 ps at SS, 36.5 ps
coverage, mutants              100% lines and branches; 30 of 30, 19 of 20
cells                          15,726 synthesized, 26,704 placed
utilization                    71.6% of the core, SRAMs included
============================== ==========================================

5. Not checked
==============

The top's run on these views is recorded separately.
