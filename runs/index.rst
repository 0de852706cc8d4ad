.. ==========================================================================
.. index.rst
.. Table of the layout runs
.. ==========================================================================

===============
TSR layout runs
===============

1. Runs
=======

Every layout run that decided something is listed below, with the stage it
reached. Timing is at the slow corner with 5% derates, from the flow's own
timer unless the stage is a sign-off run. WNS and hold are in ps, TNS in
ns. Up to ``6_cts`` wires are estimated from placement, at ``9_final`` they
are extracted. Overflow is the global router's, in tracks, counted against
the capacity left after 30% is held back for the detailed router. DRC is
the detailed router's violation count. Area is the design area with the
four SRAMs, and its share of the core. Figures rest on the typical-only
SRAM model, so they are estimates. Runs 001 to 005 are described in the
slice flow document, the others in their own records.

===== ========= ===== =============== ====== ====== ====== ======== ===== ===============
Run   Commit    Level Stage reached   WNS    TNS    Hold   Overflow DRC   Area (um2)
===== ========= ===== =============== ====== ====== ====== ======== ===== ===============
001   45f310c   slice 5_place         -44.0  -22.4
002   a1d5b03   slice 5_place         -22.8  -13.3
003   c2a5e10   slice trial bus route                      0
004   09fd513   slice 5_place         -71.7  -13.4
005   09fd513   slice 6_cts           -55.4  -54.9  -21.0                 9425 (63%)
006   dea382c   slice 6_cts           -33.4  -22.8  -29.0                 9436 (63%)
007   dea382c+  slice 9_final         -32.5  -16.5  -41.0  3977     0     9461 (63%)
008   6de0b38   slice 9_final         -24.7  -16.4  -2.9   3804     1     9599 (64%)
009   7c9ec36   slice 9_final         -25.3  -17.1  3.3    3289     0     9700 (65%)
010   2468678   slice 9_final         -30.8  -22.3  1.7    3494     0     9942 (66%)
011   d9a02c3   top   8_route         -1.7   -0.0   3.0    2        66557 129085 (84%)
012   17f033c   top   9_final         -39.2  -28.1  3.0    22       48    129071 (84%)
013   9dc7923   top   9_final         -43.3  -46.0  4.1    15       48    129095 (84%)
014   7a19fdb+  slice 9_final         -28.6  -11.7  2.8    3570     0     9972 (66%)
015   7a19fdb+  slice 9_final         -28.3  -11.8  1.4    3570     0     9969 (66%)
016   7a19fdb+  slice 9_final         -28.0  -11.6  2.3    3570     0     9969 (66%)
017   a50457a   slice 9_final         -37.4  -17.8  2.5    3385     0     9955 (66%)
018   a50457a+  slice 9_final         -26.7  -13.1  3.3    4507     0     10031 (67%)
019   904c88b   top   9_final         -7.1   -0.3   -5.0   30       37    128892 (84%)
021   d42c393   slice 9_final         -27.3  -20.8  6.7    4495     0     10685 (71%)
022   d42c393   top   9_final         -124.4 -10.4  0.5    2        16    129210 (84%)
023   20b34d4   slice 9_final         -25.2  -17.8  2.0    4495     0     10685 (71%)
023   20b34d4   top   9_final         -23.1  -1.9   -8.8   2        16    129344 (84%)
024   7b26538   top   9_final         -14.4  -0.5   1.0             16
025   56101e3   top   9_final         -7.1   -3.0   -10.0           16
026   75c7ca8   top   9_final         -8.4   -3.0   -10.0           16
027   0e44ed9+  top   7_groute        -53.5         4.6
028   1c4f2a9   top   9_final         -37.5         1.5             8
029   fd9eb21   top   9_final         -17.9         0.4             8
030   931da6f   top   9_final         -14.9         0.4             8
031   0b07dcf   slice 9_final         -31.3         4.4             0
031   0b07dcf   top   9_final         -17.7         0.4             8
032   0bc5227   top   9_final         -20.7         0.6             8
033   f6b48da   top   9_final         -20.7         0.5             8
034   1ec1f80+  top   9_final         -11.4         -6.0            0
035   2ee9cc7+  slice 9_final         -29.1         5.8             0
036   883585d+  slice 9_final         -31.0         5.6             0
036   883585d+  top   9_final         -11.3         -5.6            16
037   883585d+  top   9_final         -11.3         -5.6            16
038   94cccb3+  slice 9_final         -43.8         4.1             0
038   94cccb3+  top   9_final         -16.9         0.7             8
039   f7756da   slice 9_final         -27.7  -21.0  4.4             0
039   f7756da   top   9_final         3.1    0.0    2.9             8
040   ce896b8   top   9_final         2.9    0.0    5.4             0
041   ce896b8+  top   9_final         -2.8   -0.0   2.3             0
042   87614a3   top   9_final         2.3    0.0    3.9             0
043   40090e8   slice 9_final         -27.4  -12.1  3.6             0     10659 (71%)
044   40090e8   top   9_final         3.4    0.0    0.8             0     129498 (84%)
045   f12c92c   slice 9_final         -32.3  -22.8  5.3             0     10658 (71%)
046   f12c92c   top   9_final         -83.8         5.7             1
047   f12c92c+  top   9_final         -21.1         0.7             1
048   ccbee58   top   9_final         5.9           2.9             1
049   e0b6b2d   top   9_final         3.6    0.0    3.9             0     129535 (84%)
050   f2d0661   slice 9_final         2.0           0.8             0
051   f2d0661   top   9_final         1.0           -5.4            0
052   0f38a7d   slice 9_final         2.0           0.8             0     10663 (71%)
053   0f38a7d   top   9_final         4.3           2.2             0
===== ========= ===== =============== ====== ====== ====== ======== ===== ===============

Run 007 ran the uncommitted first version of the routing stages on
``dea382c``. From run 010 on, hold is the worse of the slow and fast
corners. At the top the area includes the eight slices, and run 011's
timing is that of its global route, the last stage that it timed.

Runs 014 to 016 ran uncommitted versions of the placement and global
route stages on ``7a19fdb``, in a build tree of their own and with the
register-file budget of 507 ps. Run 016's versions are those of
``a50457a``. Run 018 tried an uncommitted change of the bus pins in that
tree, which was not taken. From run 014 on, the slice leaves out its edge rows, so its
core is 14925 um2. The sign-off timing runs of runs 007, 009, 010 and 012
to 018 are given in their records.

Run 023 timed the slice of run 021, built again on ``20b34d4`` with the
same final DEF, and the top built from ``7b26538``, with the final timing
of ``20b34d4``. That timing reads each corner in a session of its own, on
the extraction that sign-off runs, so its figures are not comparable with
the earlier rows.

Run 034 rebuilt the top from ``1ec1f80`` in a scratch copy with an
uncommitted abstract of the slice, and run 035 the slice from ``2ee9cc7``
with a request band of eight rows (record 029). Neither was taken.

Runs 036 and 037 built both levels from ``883585d`` in scratch copies, with
a larger outside delay on the slice's register-file outputs and, in run 037,
a heavier weight on timing in the top's repair; run 038 built both from
``94cccb3`` with the larger outside delay counted only after the slice's
clock tree (record 031). None was taken.

Runs 039 to 042 built both levels at ``THREADS=8`` in the project's build
tree (record 032). Run 039 ran the slice's ECO changes before they were
committed, with the flow that ``f7756da`` holds; its slice is also that of
runs 040 and 042. Run 041 added an uncommitted request input buffer ECO to
``ce896b8`` and was not taken; its slice row was not timed. The layout
tool's final timing reads the slice's output budgets on the reference
register's early clock arrival, so its slice WNS is that of an output
(record 028); the flow gate and sign-off read +1.5 ps.

Runs 043 to 047 built both levels at ``THREADS=8`` in the project's build
tree; runs 045 and 046 were built again at ``THREADS=4``, and runs 048 and
049 at ``THREADS=6``, in a second build tree, with the flows of the commits
named (record 033). For runs 046 to 048, WNS and hold are the flow
gate's (OpenROAD's timer, one corner a session), since the layout tool's
final logs of those runs were written over. Run 047 ran an uncommitted
change of the top's read-input trim, not taken; runs 048 and 049 ran the
top's repair changes before they were committed. The slice of run 045 and
the top of run 049 are the layouts that ``make signoff`` builds at
``c4651e0`` and ``3c3a2ef``.

Runs 050 to 053 built both levels at ``THREADS=4`` in a second build
tree, with the changes of ``f2d0661`` and ``0f38a7d`` before they were
committed (record 034). WNS and hold are the flow gate's. The slice of run
052 and the top of run 053 are the layouts that ``make signoff`` builds
from ``0f38a7d`` on (final DEFs ``5c93f664...`` and ``339223ab...``).

2. Records
==========

The records are as follows.

- ``006_tree_after_derate.rst``: the tree on the constraints that give the
  derate back.
- ``007_first_route.rst``: first global and detailed route, GDS,
  equivalence and sign-off timing.
- ``008_sram_clocks_and_taps.rst``: SRAM clocks on the ungated tree and
  capture tap buffers.
- ``009_port_buffers.rst``: port buffers, fast launch registers and
  sign-off timing.
- ``010_fast_corner_hold.rst``: hold at the fast corner, SRAM clock
  buffers, router cleanup and sign-off timing.
- ``011_top_tree.rst``: the top's clock tree, the slice views with their
  insertion delay, and the balance of slice and top registers.
- ``012_top_first_route.rst``: the slices on the top's track grid, the
  slice abstract's edges, first routed top, GDS and sign-off timing.
- ``013_top_scan_ports.rst``: hold and buffers at the top's scan ports,
  and sign-off timing.
- ``014_west_band_and_edge_rows.rst``: the register-file band, the edge
  rows and hold on the read inputs.
- ``015_capture_hold_kept.rst``: capture paths kept from hold repair on
  global routes.
- ``016_capture_taps_slvt.rst``: SLVT capture taps where setup is short.
- ``017_slice_handoff.rst``: the hand-off layout on the 534 ps budget.
- ``018_sram_edge_keepout.rst``: bus pins kept off the SRAM pin edges,
  not taken.
- ``019_top_request_hold.rst``: request capture hold and the top on the
  run 017 slice, with sign-off timing.
- ``020_whole_signoff.rst``: the whole sign-off of both levels, with the
  report lines of every failed check.
- ``021_request_station.rst``: the slice with the request-bus station, in
  its frozen outline, with its setup ECO.
- ``022_top_on_station.rst``: the top on the station slice, its M9 supply
  pins and repair on extracted wires, and flat timing.
- ``023_timer_agreement.rst``: the flow's timer set beside sign-off's on both
  levels, and the final timing and flow gate on sign-off's setup.
- ``024_view_output_load.rst``: the slice timing view with a bounded
  output load.
- ``025_register_file_window.rst``: the top's register-file ports, its
  supply grid and the slices' clocks.
- ``026_reset_and_final_layouts.rst``: the synchronized resets and the
  layouts taken to sign-off.
- ``027_signoff.rst``: the whole sign-off of both levels on runs 031 and
  033.
- ``028_timers_and_views.rst``: the flow gate in OpenROAD's timer, and the
  causes of the flat-timing misses (no layout built).
- ``029_top_signoff.rst``: the top's whole sign-off (SIGNOFF PASS), the
  release runs, run 034 (the abstract's pin wires) and run 035 (a request
  band of eight rows), neither taken.
- ``030_flat_timing_sessions.rst``: flat timing in one-corner sessions on
  the constraints that the view-based session resolved (no layout built).
- ``031_clean_signoff.rst``: ``make signoff`` from a clean checkout (both
  levels SIGNOFF PASS), the cause of the shift-mode view figures, and runs
  036 to 038 (the register-file write outputs), none taken.
- ``032_read_window_and_abstract.rst``: the cause of the narrow read-input
  window and the slice's SLVT read buffers (run 039), the write outputs
  closed on the stricter reading, the abstract with exact edge shapes and
  pin wires (runs 040 and 042), and the request input buffer ECO (run 041,
  not taken).
- ``033_bus_cells_and_taps.rst``: the request gate without its input buffer
  (run 043, not taken), the return capture tap (runs 043 to 049), the top's
  slice clock balance before repair, the slice feed bench, the port budget
  search, and ``make signoff`` on the new layouts.
- ``034_request_inverting_stages.rst``: the request crossing in four
  inverting stages (runs 050 and 051), the read inputs' ECO margin (runs
  052 and 053), and ``make signoff`` on those layouts.
- ``035_tag_limit_and_shift_clocks.rst``: the tag allocator assertion and
  its churn run, the shift constraints that stopped the clock at every
  clock gate, the rising-clock check, and the sign-off and release runs on
  the layouts of runs 052 and 053.
