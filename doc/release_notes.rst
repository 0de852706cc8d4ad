.. ============================================================================
   release_notes.rst
   Changes since the RTL freeze
   ============================================================================

#################
TSR Release Notes
#################

=========
1 Release
=========

The release hands over the routed top ``tsr_top``, with its eight slices,
and the views that ``make handoff`` writes from the final databases of both
levels (TSR Integration Notes, section 9). The RTL was frozen at commit
``0800107``, and the outlines of both levels were frozen with it. The release
is identified below.

==================  ======================================================
Item                Value
==================  ======================================================
Release             1.2, tag ``v1.2`` (section 11)
Layouts             slice of run 052 and top of run 053, flow of
                    ``0f38a7d``
Sign-off            SIGNOFF PASS at both levels in the release runs at
                    ``c992161`` (record 035)
Superseded          1.1, commit ``a2afb4d`` (tag ``v1.1``), layouts of runs
                    039 to 042 (record 032); 1.0, commit ``0d12ba9`` (tag
                    ``v1.0``), layouts of runs 031 and 033
RTL freeze          ``0800107``
Slice outline       196.020 x 76.680 um
Die outline         204.228 x 754.920 um
==================  ======================================================

Every RTL change after the freeze needed a reason from a report, a review
or a failing test. The changes of the RTL, the constraints and the layout
flow are listed below with their reasons, and the run records hold the
report lines and the figures before and after each.

=======================
2 Changes at the ports
=======================

The request latency, counted from the edge that moves a quad into a slice's
launch register to the edge that loads ``smp_req_data``, is four cycles from
every slice, where it was three. The specification's limit of five cycles
still holds, and the testbench measures the latency on every slice. The
cause is the request-bus station of section 3. The port list, the bus
formats and the register map are unchanged.

What each reset does at the ports is specified in the TSR Block Interface
Specification, section 8 (Resets). Both resets are now taken at clock edges
on assertion as well as release: ``seq_ready``, ``smp_req_valid`` and
``smp_rsp_credit`` are 0 from the cycle after the first edge that samples
``core_rst_n`` low, ``core_rst_n`` must be held low for at least 5
``core_clk`` cycles, and ``fab_rst_n`` for 2 ``fab_clk`` cycles, before
``core_rst_n`` at power-up. A write whose data phase a fabric reset cuts
never reaches the core.

==============
3 RTL changes
==============

The RTL changes after the freeze are listed below.

=====================================  ========================================  ============================================
Commit                                 Change                                    Reason
=====================================  ========================================  ============================================
``45607f5``                            Request-bus station in slice 3, with an   Placed timing left the request traverse
                                       input buffer, an AO221 gate and an        14 ps, under the plan's 30 ps threshold for
                                       output buffer on every request bit.       the station, and sign-off found the 1,024
                                       Request latency four cycles.              request ports without a buffer (run 020).
``45607f5``                            The top's slice reset register is         Gate-level simulation of the top from random
                                       cleared with the core reset, and the      starts failed at the first edge (run 020).
                                       slice units' assertions wait for the
                                       slice's reset input.
``df1989c``, ``c283d65``, ``072983d``  Assertions ``position_static`` and        The first station layout missed setup by
                                       ``slice_id_static``, which hold the       95.9 ps through the position registers'
                                       slice's straps to the constraints that    buffer tree (run 021).
                                       take them out of timing.
``515be93``                            The slice captures the return beat        The capture taps loaded the long return
                                       behind its repeater.                      wire, and 96 return crossings missed
                                                                                 sign-off by up to 11.7 ps (run 021).
``a605a02``, ``6f4a716``               Both resets pass two-stage synchronizers  The core reset's assertion reached the D
                                       with no asynchronous clear; the slice     input of every synchronous-reset flop at a
                                       reset register has no clear; fab_rst_n    time unrelated to the clock (design review
                                       has its own synchronizer. The top's       C4; sign-off's crossing check).
                                       assertions are off while the
                                       synchronized reset is unknown.
``deb4704``                            The AHB-Lite address phase is taken       A transfer in the first cycle after
                                       without reset, and a write in its data    fab_rst_n rises must complete while the
                                       phase wins over the reset.                synchronized reset is still low.
``931da6f``                            Three core assertions that look back      The reset phase test stopped on them after
                                       over several edges wait until the core    short resets, whose lost beats they still
                                       has been out of reset for all of them.    expected.
``92a5349``                            A written register value goes into a      A write cut by a fabric reset reached the
                                       register image only two fabric edges      core (design review C14).
                                       after it lands.
``0045812``, ``8dec9d4``               The slice takes the return beat through   The views gave the return traverse 18.2 ps
                                       a tap cell of its own on the repeater's   less setup than flat timing, since the
                                       input (``tsr_bus_tap``).                  capture's check moved with the load on
                                                                                 ``ret_out`` (record 033).
=====================================  ========================================  ============================================

====================
4 Constraint changes
====================

The constraint changes after the freeze are listed below. No target of the
specification was relaxed.

========================  ==============================================  ==============================================
Commit                    Change                                          Reason
========================  ==============================================  ==============================================
``5edcc6e``               The slice's return capture budget rises to      The routed slice missed setup from ``ret_in``
                          130 ps, the earliest return arrival is the      by 23 ps and hold by 6 ps, because the capture
                          broadcast register's 15 ps, and every mode      registers' clock arrivals spread about 30 ps
                          gets port budgets.                              either side of the mean.
``cfe633c``               The slice's register-file ports keep 534 ps     The routed top missed setup by 35 ps on 1,834
                          outside the slice (482 for the bank, 25 for     register-file inputs, because the top's clock
                          the west-column buffer, 27 for the top's        derate on a slice register costs more than the
                          derate).                                        slice's own.
``812449c``               The top's core scan ports are named one by      The sign-off reader takes no regular
                          one.                                            expression, so 79 scan inputs had no delay.
``9dc7923``               Only the setup of the scan ports is false at    The shift mode missed hold by 72 ps from
                          the functional period, and their buffers are    ``scan_in`` (run 013).
                          kept.
``45607f5``               Request budgets of 160 ps for a launch and      The station of section 3. The station slice's
                          100 ps for a crossing, and no top path through  view keeps the feed arc of the other
                          both request pins of the station slice.         positions.
``df1989c``, ``90cb756``  The position registers' paths to the merge      The station layout missed setup by 95.9 ps
                          gates are false, through the gates' enable      through their buffer tree, and the first
                          pins only.                                      exception also cut their scan hops (run 021).
``c6d9975``, ``9f52583``  ``slice_id`` keeps a bound of one period with   Sign-off wants every input bound, and timed
                          no input delay, and is listed as a static       the bound from the input delay (run 021).
                          crossing.
``1d6ecd2``               fab_rst_n is bounded by one fabric period as    The interface lets it assert at any time
                          an asynchronous input into its synchronizer,    (design review C4).
                          with no hold check, in place of input delays
                          on fab_clk.
``0e44ed9``               req_in keeps a minimum input delay of 25 ps,    With 0, hold repair padded the station
                          from the earliest req_out of the slice above    register, which lost 60 ps of its 150 ps
                          at the fast corner.                             budget.
========================  ==============================================  ==============================================

======================
5 Layout flow changes
======================

The changes of the layout flow after the freeze are listed below, by the
run that led to each.

==========  ==========================  ===========================================  ===========================================
Run         Commit                      Change                                       Reason
==========  ==========================  ===========================================  ===========================================
012         ``17f033c``                 Slice origins on a grid of whole tracks      No west pin of a slice could be reached,
                                        and rows, and a slice abstract with its      and the blanket abstract left 66,557
                                        real shapes within 1 um of its edges.        router violations at the slice edges.
014         ``7a19fdb``                 The slice leaves out its edge rows.          VSS straps reached 23 nm past the die
                                                                                     edges.
014 to 016  ``a50457a``                 Register-file port registers in a 12 um      Hold buffers on the read inputs broke
                                        west band, read and capture inputs that      setup by 8.9 ps, and capture registers
                                        meet hold kept from hold repair on global    missed setup by up to 7.2 ps.
                                        routes, and short capture taps in SLVT.
019         ``904c88b``                 The request capture clock is delayed only    Three hold buffers on one request bit took
                                        while its hold keeps a guard, and the        the traverse from slice 7 to -4.2 ps.
                                        request bus nets are kept from repair.
021         ``da3e479``, ``654ba61``    The three cells of each request bit fixed    The station's bus cells must keep one
                                        in a seven-row band, with the fast launch    crossing at every slice position.
                                        and station registers.
021         ``ac323a2``                 Wires and cells kept 0.24 um off the         The top's router left markers at two west
                                        slice's west edge.                           pins of every slice.
021         ``88e4d6e``                 Bus nets that cross the SRAM row are routed  The global router had detoured 232 bus
                                        first.                                       nets round SRAM pin nets.
021         ``666367e``, ``b5310df``,   A setup ECO on the routed slice swaps        Sign-off left return captures and scan hops
            ``b81c249``                 registers to their LVT twins, and the hold   a few ps short.
                                        margin rises from 10 to 14 ps.
021         ``d42c393``                 Register-file inputs are kept from hold      100 read inputs ended up to 8.2 ps short of
                                        repair only with the hold margin.            hold at FF.
022         ``3631787``                 Every M9 strap is a supply pin of the top.   Fed only at its M8 strap ends, the top
                                                                                     dropped 5.0% against its 2% share.
022         ``c5d0118``                 Slew repair of the ``test_mode`` tree with   A ``test_mode`` pin read 367 ps of slew
                                        its case lifted.                             against the 320 ps limit.
022         ``70a7471``                 The top repairs setup and hold on extracted  Register-file inputs missed hold by 9.9 ps
                                        wires after detailed routing.                at sign-off after repair on global routes.
022         ``c6d9975``                 A strip of 0.108 um keeps top cells and      The first route left 64 router violations
                                        wires off each slice's west edge.            at that edge.
after 022   ``7b26538``                 The slice's timing models bound every        The model gave ``ret_in`` a setup of about
                                        output at 24 fF.                             +63 ps where the slice times the capture
                                                                                     at about -110 ps.
023         ``a1a2447``, ``20b34d4``,   The final stage times each corner in a       The flow's timer and sign-off differed by
            ``c75734a``                 session of its own on sign-off's extractor,  20 to 27 ps.
                                        with the SDC read after the parasitics.
025         ``5a470b0``                 The slice's write data port buffers join     Their wire showed in the view as 25 fF of
                                        its west band.                               pin capacitance, and the top chained three
                                                                                     repeaters across the west column.
025         ``56101e3``                 The top's M7 and M8 straps at half pitch.    The top dropped 2.02% on VDD against its 2%
                                                                                     share.
026         ``75c7ca8``                 The top's repair times on sign-off's         Its own extraction moved the port budgets'
                                        extractor.                                   reference by 18 ps.
028         ``1c4f2a9``                 The slices' clock spine at 0.160 um on M7.   Its wire did not scale with the corner, and
                                                                                     slices 6 and 7 lost their register-file
                                                                                     window.
029         ``fd9eb21``                 Each slice's clock balanced on extracted     The tree stage estimated the wide spine at
                                        wires after routing.                         the least M5 width.
031         ``9d4f7a7``, ``0b07dcf``    The slice's ECO speeds up the port buffers   One register-file output missed sign-off by
                                        of late outputs and routes them again.       0.08 ps.
032         ``0bc5227``                 Strong buffers in front of the first         The views read the return traverse 23 ps
                                        slice's bus inputs.                          worse than flat timing.
033         ``f6b48da``                 The read inputs' hold buffers are trimmed    Two read inputs missed setup by up to 3.9
                                        where setup is short and hold keeps its      ps at sign-off.
                                        margin.
==========  ==========================  ===========================================  ===========================================

Run 018 tried bus pins kept further from the SRAM pin edges, and that
change was not taken. ``make handoff`` was added to write the hand-off
views, and it changes nothing in the layout. After run 033 the flow gate
and the worst-endpoint table moved to OpenROAD's timer, which reads the
port budgets as sign-off does (record 028); this changes no layout either.
Run 034 tried an abstract of the slice that keeps each pin's own wire in
the pin, and was not taken (record 029).

=================
6 Open items
=================

This section and the next describe release 1.0; section 8 gives the open
items of release 1.1. Both levels passed the whole sign-off command on the
layouts of release 1.0: the slice with 28 checks (record 027) and the top with 29
(record 029). The misses that are still open stand in the sign-off
configuration's pending list (``signoff/pending``) with their figures,
causes and attempts: flat timing (register-file outputs read through the
layout tool's variant of the SDC helper, and the view's return setup at
slice 7), the top router's 8 markers beside ``rf_wr_data[159]``, and the
request crossing of two bits in the project's port-budget script. None
of them is a check of the sign-off command, whose release runs
(``signoff run --release``) pass at both levels (record 029). The TSR
Integration Notes, section 10, give the limits of the hand-off views, and
the README states the status.

=================
7 After release 1
=================

No design, constraint or layout file has changed since release 1.0. Flat
timing now runs each mode and corner in sessions of its own and reads the
top's constraints as the view-based session resolved them (record 030). On
the release layouts it reads -15.5 ps of setup on the register-file write
data outputs of slice 6, where the layout tool, which runs the flat
session, times an output budget's capture side on the reference register's
early, derated clock arrival and OpenROAD, like sign-off, on its late
arrival (+28.8 ps); the two agree on the data arrival within 0.5 ps.

``make signoff`` now runs every step when an earlier one fails and writes
each verdict to a summary (``883585d``); run as one command from a clean
checkout it rebuilt both layouts bit for bit and gave SIGNOFF PASS at both
levels (record 031). In the shift mode the view-based session of flat
timing holds the scan enable off the clock gates' ``SE`` pins, since
OpenROAD's timer otherwise drops each gate's rising clock arc and 11,402
register clock pins lost their clock; it also fails on any register left
without a rising clock (``4c08894``). The shift mode's view figures now
agree with flat within 4.2 ps but for the return setup. A larger outside
delay on the slice's register-file outputs (run 036) was tried against the
flat setup miss and not taken.

=================
8 Release 1.1
=================

Release 1.1 changes the layout flow of the slice and its abstract, not the
RTL or the constraints; the top's flow is unchanged and was run again on
the new slice views. Record 032 holds the figures before and after.

==========  ==========================  ===========================================  ===========================================
Run         Commit                      Change                                       Reason
==========  ==========================  ===========================================  ===========================================
039         ``f3afc2d``                 The slice's ECO session reads sign-off's     On its own estimate it hung the port
                                        extraction of the routed DEF and reads the   budgets on another register than the final
                                        constraints again on it.                     stage, and read an output 4.9 ps better.
039         ``f5e2e24``                 The port and hold buffers of every           The top's read-input window between setup
                                        register-file read input take their SLVT     and hold was 1 to 10 ps; RVT buffers cost
                                        twins after routing, while the slice's own   2.5 ps of setup at SS for each ps of hold
                                        hold keeps 5 ps.                             at FF. The window is now 22.9 to 31.2 ps.
039         ``f7756da``                 The slice's outputs are closed on the early  Flat timing read -15.5 ps of setup on the
                                        reading of their budgets: a larger           write data outputs of slice 6; it now reads
                                        launching register or port buffer, chosen    +2.4 ps.
                                        on the routed wires.
040         ``ce896b8``                 The abstract keeps the exact shapes of the   The top's router left 8 markers beside
                                        pin layers within 1 um of the edges, each    ``rf_wr_data[159]`` of every slice against
                                        pin's own wire in its pin.                   an obstruction merged over the pin column;
                                                                                     it now leaves none.
==========  ==========================  ===========================================  ===========================================

The layout scripts also call the layout tool's placement and abstract
options through hooks in ``tools/`` (``f7c9cbf``, ``065060b``), which
changes no layout. Run 041 tried a larger input buffer on the slowest
request bits and was not taken (record 032).

Both levels pass the whole sign-off command on the layouts of release 1.1
(record 032): the slice with 29 checks and the top with 30, in both modes
at every corner, inside the frozen outlines. The release runs (``signoff run --release``) pass at both levels too (record 032). Two misses
of the project's own scripts stay open in the sign-off configuration's
pending list (``signoff/pending``), with their figures, causes and
attempts: flat timing, where the views give the return traverse's setup
18.2 ps below flat timing (the pessimistic side; slice 7's ``ret_out`` is
open at the top), and the request crossing of two bits (100.8 and 100.4 ps
against 100) in the port-budget script. The top router's markers and the
flat setup miss on the write outputs of release 1.0 are closed.

=====================
9 After release 1.1
=====================

The commits after tag ``v1.1`` change the slice's RTL and layout and the
top's repair, and the project's checks. ``make signoff`` from a clean
checkout of ``c4651e0`` builds the slice of run 045 and the top of run 049
(record 033). No release has been cut from them yet.

==================  ===========================================  ===========================================
Commit              Change                                       Reason
==================  ===========================================  ===========================================
``0045812``,        Each return bit has a tap cell of its own    Taken behind the repeater, the capture's
``8dec9d4``         from the RTL on the repeater's input,        input check depended on the load on
                    fixed beside the repeater; the capture       ``ret_out``, which slice 7 leaves open, and
                    registers take the tap. The return band      the views gave the return traverse 18.2 ps
                    takes 6 rows.                                less setup than flat timing; now 1.4 ps.
``0045812``         The flow's capture taps also stand behind    Setup repair removed 507 of 637 capture
                    the tap cells, and are kept through setup    taps, and hold repair left the nets behind
                    repair.                                      the kept tap cells unpadded (-4.5 ps of
                                                                 hold at FF).
``f5644ec``         The slice's ECO gives a hold buffer on a     A capture register missed setup by 0.2 ps
                    setup path below 10 ps its SLVT twin where   at SS through an RVT hold buffer, with
                    hold keeps the 5 ps margin.                  20.5 ps of hold at FF.
``ccbee58``         The top balances the slices' clocks and      Repaired on the estimate of a rebalanced
                    routes the changed clock nets before any     clock net, slice 6's read inputs took six
                    repair.                                      or seven hold buffers each and missed setup
                                                                 by 83.8 ps.
``e0b6b2d``         The wires of a net that keeps a router       Slice 6's clock net kept one M7 spacing
                    marker are routed again.                     marker through every repair round.
``85772b9``         The port budget script searches a port       It listed ``slice_id[1]`` without a path,
                    that is the worst start of no endpoint on    since every path of that bit ends where
                    its own.                                     another bit of the strap arrives later.
``40090e8``         A bench of the slice alone checks, in        The top-level bench cannot see slice 7's
                    every cycle, that the return, control and    repeaters, whose outputs drive no other
                    reset buses leave it as they came; it is     slice; a mutant of one survived.
                    an extra bench of the slice's sign-off
                    configuration.
==================  ===========================================  ===========================================

The request merge gate fed straight from its pin met the request crossing
budget (81.0 ps) but failed sign-off's port buffer check on the 512
``req_in`` ports, and was taken back (``c91354a``, ``f12c92c``); the
request crossing stays open at 101.2 ps. ``5f1260c`` had set the slice back
to release 1.1 while the top's miss on slice 6 was unexplained, and
``8dec9d4`` took that back once ``ccbee58`` had found its cause.

=====================
10 After ``3c3a2ef``
=====================

``make signoff`` from a clean checkout of ``d670ddd`` gives SIGNOFF PASS at
both levels, and every project script passes (record 034). Release 1.2
(section 11) is cut from these layouts.

==================  ===========================================  ===========================================
Commit              Change                                       Reason
==================  ===========================================  ===========================================
``f2d0661``         Each request bit crosses an inverting port   The port budget script read the request
                    buffer, an OAI21 merge gate and the output   crossing 101.2 ps against 100 through six
                    buffer, and takes the slice's own launch     inverting stages; now 75.4 ps.
                    and station registers through an AOI21
                    gate.
``0f38a7d``         The slice's ECO gives the read inputs'       With the 5 ps margin 165 read inputs kept
                    buffers their SLVT twins down to a hold      RVT hold buffers, and the top missed hold at
                    margin of 2 ps.                              FF by 5.4 ps on slice 7's read inputs.
==================  ===========================================  ===========================================

=================
11 Release 1.2
=================

Release 1.2 hands over the layouts of section 10 with two corrections made
after them. Neither changes a layout: the flow rebuilds the same final
databases. Record 035 holds the figures before and after.

==================  ===========================================  ===========================================
Commit              Change                                       Reason
==================  ===========================================  ===========================================
``775c70d``         The tag allocator's assertion checks a take  A legal TAG_LIMIT write of 1 over 128
                    against the limits that the allocator has    during full-wave traffic fired it. The
                    applied, two and one edges after a write.    netlist is unchanged.
``47b6db5``         The shift constraints of both levels hold    With the constant on the port, sign-off's
                    ``scan_en`` at 1 on the pins that its        timer passed only the falling edge through
                    buffer tree reaches and leave the clock      every clock gate, and timed no scan hop
                    gates' ``SE`` pins free. The hand-off's      behind one (6,155 of the slice's 6,280
                    shift SDC files carry the same constants.    clock pins, 11,403 of the top's 13,827).
``c992161``         The sign-off bench runs the TAG_LIMIT churn  The sign-off bench takes at most 12 runs.
                    behind the register test in one run.
==================  ===========================================  ===========================================

The new check ``make clocked-registers`` fails when any register of either
level has no rising clock in either mode. Both levels pass the release
runs of the sign-off command (``signoff run --release``) at ``c992161``, in
both modes at every corner, and ``signoff/pending`` is empty.
