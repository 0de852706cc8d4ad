.. ============================================================================
   checks.rst
   Own sign-off scripts, their limits and results
   ============================================================================

##########################
TSR Own Sign-Off Scripts
##########################

========
1 Design
========

Seven short scripts measure what the sign-off command does not: the register
count on every bus bit, the SLVT share, the slice port budgets, the sum of
the two levels' IR drops, flat timing across both levels, the scan shift and
a rising clock at every register in both modes.
They read the files that the flow leaves under ``build/`` and never start a
layout stage, so a missing input fails the check instead of rebuilding it.
Python reads netlists, DEF and reports. Scripts that read a layout database
run in the layout tool with OpenROAD commands. The tools behind each make
target are listed in ``tools/``.

Every script prints one verdict line and exits with a nonzero status when a
limit is missed or when it cannot run. A parse error, a missing file, a
crash and a time-out (``OWN_TIMEOUT``, 1800 s) all fail. Each script also
has a self-test target that plants a fault in a copy under
``build/own_checks/selftest`` and expects the failure.

The scripts and their limits are listed below. Every limit is the
specification's.

================  ===========================  ==================================  ===================
Target            Script                       Measures                            Limit
================  ===========================  ==================================  ===================
``bus-depth``     ``checks/bus_depth.py``      registers on every bus bit          request 5, return 6
``vt-share``      ``checks/vt_share.py``       SLVT share of standard cells        35%
``port-budgets``  ``checks/port_budgets.tcl``  slice pin-to-pin delays             50 to 740.7 ps
``ir-sum``        ``checks/ir_sum.py``         slice and top static drop per rail  3% sum, 1% and 2%
``flat-timing``   ``checks/flat_timing.tcl``   flat setup and hold slack           0 ps
``scan-shift``    ``checks/scan_shift.py``     shift through every chain           no error
``clocked-``      ``checks/``                  register clock pins without a       none
``registers``     ``clocked_registers.tcl``    rising clock
================  ===========================  ==================================  ===================

``make own-checks`` runs all six and ``make own-checks-selftest`` all self-
tests. The top is read at its final stage. ``OWN_TOP_STAGE=5_place`` points
the scripts at the placed top, whose netlist is then written from its
database into ``build/own_checks``.

===========================
2 Register count on the bus
===========================

The top's netlist is flattened with the slice netlist under each of its
eight instances. The script walks forward from a set of source nets through
logic and counts every register that it passes on a data pin. Scan, clock,
enable and reset pins end a walk, and a register that feeds its own data
pin is not counted again, so hold loops add nothing. A count above twenty
is taken as a loop and fails.

The buses are counted as follows.

===========  =================================  ====================================  =========================
Bus          From                               To                                    Cycles counted
===========  =================================  ====================================  =========================
request      staging registers of each slice    every ``smp_req_data`` bit            registers passed
return data  every ``smp_rsp_data`` bit         SRAM data pins of each slice          registers passed plus one
return       each ``ret_in`` bit of each slice  the slice's registers that load it    registers behind the pin
                                                                                      plus one
control      each ``ctl_in`` bit of each slice  the slice's registers that load it    the same
reset        ``rst_in_n`` of each slice         the slice's registers that load it    the same
===========  =================================  ====================================  =========================

The return data count adds one cycle for the SRAM write edge. A request or
return data bit passes when every slice reaches it with the same set of
counts.

Every return, control and reset bit is also followed at the input pin of
each slice, back through logic and any slice registers to the top register
that launches it, and forward through logic to the registers of that slice
that load it. Such a bit passes when it leaves one top register, the same
for every slice, and reaches the same registers of every slice one edge
later. A bit that reaches an SRAM or a clock gate before a register fails.
A bit that no register of the slice loads is listed as passed on. At
eight lanes these are ``wr_valid``, the upper three bits of ``wr_quad`` and
``rd_valid`` (``ret_in[613:610]`` and ``ret_in[90]``), because the slice
takes the write and read enables from the control bus one cycle earlier.

The slice netlist is also checked alone: each ``req_out``, ``ret_out``,
``ctl_out`` and ``rst_out_n`` bit must be fed through logic by its own input
bit, with only the slice's launch and station registers besides on the
request bus. This proves that no register sits inside a slice on a passing
bus.

The script does not check what the counted registers hold in a given cycle,
nor the sideband delay line of the request output. The latency bench covers
both.

============
3 SLVT share
============

The share is counted from the ``COMPONENTS`` of each level's final DEF.
Fill, decap and tap cells are set aside, because they are placed in every
threshold flavor. Macros (the SRAMs and the slice instances) are not
counted. The flat figure counts the top's own cells and eight times the
slice's. A master outside the kit's naming fails the check, as does a
component count that differs from the section's header.

====================
4 Slice port budgets
====================

The routed slice is read in the layout tool, its parasitics are extracted
afresh, and it is timed at the slow corner with the functional constraints,
which hold the 5% derates and the propagated tree. Each path's delay runs
from its input port, or from the clock edge that launches it at a register
or latch, to its last pin. A path that ends at a register or an SRAM pin
also counts its setup time. The classes and their limits, which the
TSR Block Plan derives in its budget section, are given below.

=================  ====================================  =================================  ==========
Class              From                                  To                                 Limit (ps)
=================  ====================================  =================================  ==========
request crossing   ``req_in``                            ``req_out``                        100
return crossing    ``ret_in``                            ``ret_out``                        50
control crossing   ``ctl_in``                            ``ctl_out``                        50
reset crossing     ``rst_in_n``                          ``rst_out_n``                      50
launch             launch or station register            ``req_out``                        160
station            ``req_in``                            station register, setup included   150
capture            ``ret_in``, ``ctl_in``, ``rst_in_n``  capture register, setup included   130
register file in   ``rf_rd_data``                        port register, setup included      184.7
register file out  port register clock pin               ``rf_*`` outputs                   184.7
scan input         ``scan_in``, ``scan_en``              any endpoint, setup included       518.7
scan output        chain-end lockup latch                ``scan_out``                       148.4
test mode          ``test_mode``                         any endpoint, setup included       518.7
strap              ``slice_id``                          any endpoint, setup included       740.7
clock              ``core_clk``                          mean insertion at the registers    210
=================  ====================================  =================================  ==========

The register-file limit is the period less the setup uncertainty, the
bank's 482 ps, the 25 ps of the west-column buffer and the 27 ps of clock
derate that the top adds. The test ports keep 200 ps outside the slice, and
the lockup latch at the end of each chain opens on the falling edge, so
``scan_out`` has half a period. ``slice_id`` keeps only its bound of one
period. The clock limit follows from the 21 ps of derate that the bus ports
give back, which is 5% of 210 ps at each end.

The functional constraints hold ``scan_en`` and ``test_mode`` at 0, so the
test and strap classes are timed last, with that case analysis lifted, at
the functional period. The shift mode gives the same paths 10 ns.

Each endpoint is measured on its worst path. Every port of a class must
also start or end one of its paths, because a port that none reaches is
held to nothing. A port that is the worst start of no endpoint is searched
again on its own, and its paths are held to the same limit: every path of
``slice_id[1]`` ends where ``slice_id[0]`` or ``[2]`` arrives later, and
it was listed without a path on runs 035 and 043 (record 033). The capture class is the exception, since five return
bits reach no register of the slice (section 2). The report gives the worst
delay and the ports without a path of each class, and every violator. The
input ports are driven by the constraints' ``BUFx4``, not by the neighbor
slice's bus cell, and the capture clock's offset from the mean arrival is
left to the sign-off clock check.

=============
5 IR drop sum
=============

Each level's static drop is taken from its latest sign-off run whose IR
check ran, from the pin voltages in its ``ir`` folder or else its
``ir_drop_pct`` figure. Until then ``checks/ir_drop.tcl`` analyzes the
level's grid in the layout tool. The rules below are those of the sign-off
IR check, so both sources give comparable figures.

======================  ===========================================================
Item                    Value
======================  ===========================================================
corner                  typical, 0.70 V, as the sign-off IR check uses
feed                    the level's top straps
SRAM power              3 mW each
slice power at the top  the slice session's total, on each instance
activity                0.1 on every net, because no workload has run on the layout
drop                    worst pin voltage on each rail
======================  ===========================================================

The script adds the slice's and the top's drop on each rail and holds the
sum to 3% of the supply (21 mV), the slice to 1.0% and the top to 2.0%.
Every figure rests on the SRAM's abstract model and the assumed 3 mW, so it
is an estimate.

=============
6 Flat timing
=============

Each mode (the top's ``func`` and ``shift`` constraints) and each corner
runs in sessions of its own: slow for setup and hold, fast for hold. First
the top is timed on the slices' views, as its sign-off times it
(``checks/view_timing.tcl``, in OpenROAD), and that session writes the
top's constraints as it resolved them, with the register on which each
port budget hangs. The flat session reads that file, so both sessions hold
the top's ports to the same budgets on the same reference register.

The view session fails when any register clock pin of the top or of a
slice instance has no rising clock (section 8).

In the flat session the top's netlist and the slice netlist are linked with
the hierarchy kept. Each slice instance reads the slice's parasitics by its
path, and the top reads its own. ASAP7 has one set of extraction rules, so
both corners read the same parasitics. The SRAM has a typical view only,
which serves both corners. The flat session runs in the layout tool, which
joins the top's wire of a bus net to the slice's wire behind the pin;
OpenSTA left them apart and lost about 29 ps of wire at each slice crossing
(record 030).

The report gives the worst slack of each mode and corner, with the worst
paths in the run folder, and the strip traverses to and from slice 7, the
farthest slice.

================  ====================================  =====================================
Traverse          From                                  To
================  ====================================  =====================================
request           slice 7 launch registers              slice 3 station registers
request station   slice 3 station registers             the top's request capture registers
return            the top's return broadcast registers  slice 7 return capture registers
control           the top's control bus registers       slice 7 control capture registers
================  ====================================  =====================================

The session sets the slice's own exception on each slice instance (its
position registers to its merge gates' enable pins), because it reads only
the top's constraints, and it counts the paths timed through slice 3's feed
arc, which must be none.

The same traverses, timed in the view-based session of the same mode and
corner, are set beside the flat ones. A difference of more than 10 ps
either way fails the run, and so does a traverse that one session times and
the other does not.

Note that the slice instances are renamed without brackets in copies of the
top's netlist, parasitics and constraints, because the parasitic reader
finds no bracketed hierarchical instance. The run fails when any driver of
the top or of a slice instance carries no parasitics, or when a top net is
missing from the top's file. A missing top parasitic file
(``FLAT_TOP_SPEF=none``) makes it fail.

============
7 Scan shift
============

``checks/scan_shift.py`` traces every chain back from its ``scan_out`` bit
through buffers, inverters, scan flops and lockup latches to its
``scan_in`` bit. It counts the flops and the inversions, because an
``SDFH`` flop drives only ``QN``. Any other cell, a constant or open scan
input, a loop, or a scan flop on no chain fails the trace. At the top the
slice chains are traced through the slices from the top's ports.

The script then writes a testbench for the four-state simulator, with the
kit's cell models and the project's SRAM model. It holds ``scan_en``,
``test_mode`` and the resets at 1 and runs both clocks together at the
shift period of 10 ns. Random bits enter every chain for twice the longest
chain plus 16 cycles. Each output bit is checked against the bit that
entered its chain one chain length earlier, inverted by the chain's parity,
from the first bit that has crossed the whole chain. An unknown value fails.
The lockup latches open on the falling edge, so outputs are sampled a
quarter period after it.

The kit has models of its RVT cells only. LVT and SLVT cells are simulated
as renamed RVT models, which have the same logic. Capture and the chains'
timing are not checked here.

===================
8 Clocked registers
===================

With a constant 1 on an ASAP7 clock gate's ``SE`` pin, OpenROAD's timer
disables the gate's clock arc that has no condition, because the condition
of one of its falling arcs holds, so only the falling edge passes the gate
and the registers behind it are left untimed with only a warning. The
shift constraints of both levels therefore hold ``scan_en`` at 1 on every
pin that its buffer tree reaches except the clock gates' ``SE`` pins
(``constraints/scan_enable.tcl``), and fail to load when the tree misses a
gate.

``checks/clocked_registers.tcl`` reads each level's routed netlist in
OpenROAD, as sign-off does, with the slice as its timing view at the top,
and loads the level's constraints of each mode. It fails when a register
clock pin has no rising arrival. Parasitics do not decide which edges reach
a pin, so none are read.

============
9 Self-tests
============

Each self-test plants its faults with ``checks/plant_fault.py`` in copies
of the inputs and expects its check to fail on each with a given line.

=========================  ==================================================  ===========================
Target                     Planted fault                                       Expected failure
=========================  ==================================================  ===========================
``bus-depth-selftest``     a register in front of the slice's ``req_out[5]``,  crossing and depth by slice,
                           a merge gate of bit 5 with its feed held open, and  launch depth by slice, and
                           a register behind the ``ret_out[85]`` repeater      ``ret_in[85]`` count by slice
``vt-share-selftest``      every slice cell renamed to its SLVT twin           slice share 100%
``port-budgets-selftest``  the four cells of request bit 5 set to RVT,         request crossing violator,
                           the launch and station registers swapped for        launch violators, a port
                           theirs, one port of each test and strap class cut   without a path in each of
                           from its cells, and every clock-tree buffer         those classes, and the
                           swapped for its RVT twin                            clock insertion
``ir-sum-selftest``        every slice VDD pin 21 mV lower                     slice VDD over its share
``flat-timing-selftest``   no top parasitics; the top's parasitics without     drivers without parasitics;
                           the net into one slice pin; every slice net a       a missing top net; request
                           hundred times as resistive; a slice view that       traverse setup; the return
                           asks 50 ps more setup of every ``ret_in`` bit       traverse parted from flat by
                                                                               more than 40 ps
``scan-shift-selftest``    one chain cut, and one flop's scan enable tied low  trace, and then simulation
``clocked-registers-``     the slice's shift constraints with ``scan_en``      slice shift, clock pins
``selftest``               held at 1 on its port                               without a rising clock
=========================  ==================================================  ===========================

==========
10 Results
==========

The last results are given below. They were run by ``make signoff`` from a
clean checkout of ``0d835b9`` (record 035), which built the slice of run
052 and the top of run 053 unchanged, and every script passed.

=====================  ======  ==============================================================
Target                 Result  Figures
=====================  ======  ==============================================================
``bus-depth``          pass    request 4 cycles from every slice, return data 5 to 6, every
                               return, control and reset bit captured 1 cycle after the top
``vt-share``           pass    SLVT 29.4% in the slice, 18.6% in the top, 27.2% flat
``port-budgets``       pass    request crossing 75.4 ps against 100, launch 152.6 ps
                               against 160, every other class within its limit, clock
                               insertion 208.7 ps against 210
``ir-sum``             pass    slice 0.44% and 0.37%, top 1.29% and 1.23%, sums 1.73% and
                               1.60% (VDD, VSS); the top from the layout tool's analysis,
                               because its sign-off run was stopped in that build
``flat-timing``        pass    setup +1.0 ps and hold +22.2 ps at SS, hold +2.2 ps at FF in
                               both modes
``scan-shift``         pass    8 slice chains and 80 top chains traced and shifted, no error
``clocked-registers``  pass    every register clock pin rising in both modes: 6,280 in the
                               slice, 13,827 in the top
=====================  ======  ==============================================================

Flat timing reads every strip traverse with margin at the slow corner:
request +206.5 ps, request station +272.7 ps, return +111.9 ps and control
+104.1 ps. The views agree with flat timing within 3.9 ps on every traverse,
in both modes and at both corners; the return traverse's setup, which the
views gave 18.2 ps low in release 1.1, now agrees within 1.4 ps, since the
slice takes the return beat through a tap cell on the repeater's input
(record 033). The register-file write outputs, which flat timing read at
-15.5 ps on release 1.0 because the layout tool times an output budget's
capture side on the reference register's early clock arrival, are closed
by the slice's ECO on that reading (record 032).

The IR figures rest on the abstract SRAM model. With both levels read from
their sign-off runs, the sums were 1.37% and 1.38% (record 034).

The clocked-register check failed on the shift constraints that held
``scan_en`` on its port (slice 6,155 of 6,280 clock pins without a rising
clock, top 11,403 of 13,827), and its self-test fails on the slice
(record 035). All six earlier self-tests failed as they must, in the CI run of commit ``5461dbf``,
again in the CI run of ``8bb5d7c``, and in that of ``c49be4a``, with the
port budget script's search of section 4. The flat-timing self-test's condition
on the late view was tightened after it (``65f6910``), because the real
layouts already part the return traverse from flat by 14.7 ps; on the
outputs of the earlier run it holds for the fault (-64.6 ps) and not for
the real design.

The bus register count and port budget self-tests with the faults of
section 9 were run again on the layouts of runs 021 and 022 and failed as
they must.
