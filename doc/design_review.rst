.. ============================================================================
   design_review.rst
   Review findings, fixes and covering tests
   ============================================================================

#################
TSR Design Review
#################

==================
1 Plan review
==================

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. They worked concrete
cases through the design, recomputed its budgets and reported only faults
that they could show. Every finding, its fix in the TSR Block Plan and the
test or run that covers it are listed below. Testbench cases are named as
``test=NAME``. Results are from the testbench at the commit that declares them in the project README, run with ``make sim`` and by the sign-off command's bench check.

=====  ==========================================  ========  ==========================================  ==========================================  ========================
ID     Failing case                                Severity  Fix                                         Covered by                                  Result
=====  ==========================================  ========  ==========================================  ==========================================  ========================
R1     The sequencer had no event telling it that  high      Source and done pulses with wave and        ``test=directed`` (two instructions         pass
       coordinates were read or results written,             destination. Completion order is free, and  writing the same registers) and the
       so a read of r8 after a sample into r8                the sequencer waits for done before a       reference model's check of every pulse in
       could not wait, and two writers of r8                 second writer of the same registers.        every run
       finished in either order.
R2     Slots a and b complete back to back. b's    high      Two information registers per slice,        ``test=directed`` (two four-channel slots   pass
       write-back information arrives while a's              loaded at the depth of the data, and        back to back, mixed channel counts) and
       channels 2 and 3 are still being written,             channel 0 taken from the SRAM output (rule  ``test=workload`` (write-backs four cycles
       so they go to b's registers, and the                  5).                                         apart). Return-bus model
       write-back takes five cycles.
R3     Two instructions accepted in consecutive    high      Issue commands at least four cycles apart,  ``test=directed`` (two instructions in      pass
       cycles from idle issue one cycle apart                selects timed from the issue actually       consecutive cycles from idle) and the
       while the read port is busy for four, so a            sent, and the descriptor and coordinate     slice assertion ``issue_while_idle``
       staging entry gets stale coordinates. The             register kept per slot.
       slot table lacked the descriptor and
       coordinate register.
R4     A pair read could not share a beat with a   high      A read of the same pair goes first in the   ``test=workload``, ``test=reverse``,        pass, 16.00 and 8.00
       write to the same pair. At L = 4 each read            named slice and the write waits one cycle   ``test=even_first`` and ``test=random`` at  cycles per wave
       cost a beat, an even-quads-first order at             in its hold register. Reads are delayed,    L = 8, and the same at L = 4 (``make
       L = 8 gave 17 cycles per wave, and the                never writes (rules 1 to 4).                sim-l4``). Return-bus model
       return queue grew past the latency limit.
R5     With the station fallback, slices on        medium    Slices south of the station delay their     Station taken in slice 3. ``make latency``  pass, 4 cycles from
       either side of the station had different              launch by one cycle by ``slice_id``. Only   (equal depth on every slice), ``test=       every slice; depth
       request depths, so quads of two waves met             the request bus can get the station.        workload`` and ``test=directed`` (waves     equal in the routed
       on the OR bus.                                                                                    back to back across the station), ``make    netlist
                                                                                                         bus-depth`` on every slice's launch
R6     An empty instruction makes no packet and    high      Empty instructions are retired with both    ``test=directed`` (three empty              pass
       gets no return, so its slot and entry are             pulses and no other effect.                 instructions, then a full one). Message
       never freed. Two of them stop intake.                                                             model
R7     Two returns for one slot in consecutive     medium    Counting with a bypass, and a tag freed     ``test=reverse`` and ``test=random``        pass
       cycles counted as one, and freeing a tag              after its final return is counted.          (back-to-back and reverse returns of one
       on the beat marked last freed it early                                                            slot). Message model
       under reverse order.
R8     A core reset alone in mid-traffic left the  high      The core reset is shared with the sampler   ``test=core_reset`` (seeds 4 and 8),        pass
       sampler holding tags and credits that the             side, the sequencer and the banks. Both     partners released one edge before and
       block had forgotten. An old tag 0 return              ends restart credits from fixed counts.     after the block
       landed in a new slot, credits were lost or            The asserted reset forces ``seq_ready``
       doubled, and ``seq_ready`` stayed high.               and ``smp_rsp_credit`` low at once.
R9     An AHB-Lite access in the first cycle       high      ``fab_rst_n`` is HRESETn with synchronous   ``test=fab_reset`` (a write and a read in   pass
       after ``fab_rst_n`` rises was lost to a               release, taken as a synchronous reset by    the first cycle after release)
       release synchronizer.                                 the fabric domain.
R10    A dropped return beat never returned its    high      Checks at the lookup, after the queue.      ``test=errors`` (nine unknown tags,         pass
       credit, so eight bad beats stopped the                Every beat returns its credit when it       repeats, bad positions, credits back to
       link, and a repeat still queued passed the            leaves the queue.                           eight)
       check and completed a slot early.
R11    The register crossing failed across a       medium    The fabric side resends its image after     ``test=fab_reset`` (16 reset offsets over   pass
       reset of either side. Limits and registers            either reset and the core runs on defaults  two fabric cycles after a write) and the
       disagreed, and a reset just after a write             until it arrives. Held words are not        crossing assertions
       could load a value nobody wrote.                      reset. Counters count in the core.
R12    A 40 um top region held about 11,400 flip-  high      Top region 58 um tall, die about 204 x 848  Top synthesis (35,449 cells) and placement  pass
       flops and the return queue at about 76%               um, capture and broadcast registers along   (top region 59.6%)
       before buffers and clock tree.                        its north edge.
R13    Slice 7 decoded its capture enable from     medium    Capture enables registered from the         ``make port-budgets`` on the routed slice,  pass, 86.7 ps
       ``ret_in`` in the capture cycle, about 210            control bus one beat early.                 ``ret_in`` to capture against 100 ps
       ps against 100 ps, failing in LVT.
R14    The SRAM row was short of about 316         medium    Pin channels of about 20 um and bus bits    ``make trial-bus-route`` (bus nets only,    pass, no overflow;
       vertical tracks, with 679 tracks per 14 um            spread across the whole slice width, clear  SRAM pin nets not included), then the       routed with 0 violations
       channel for 1,040 SRAM pins and 1,151 bus             of the channel mouths.                      routed slice
       wires crossing the row.
R15    A request crossing takes 69 ps in LVT and   medium    The request station in slice 3, 100 ps      ``make port-budgets`` on the routed slice   flat pass (request
       59 ps in SLVT, so 60 ps needed SLVT, and              per request crossing, 50 ps on the other    and ``make flat-timing``                    +103.0, station
       the launch and derate were understated.               buses, launch 160 ps, derate 46 ps, and                                                 +183.9, return +120.1,
                                                             SLVT bus cells.                                                                         control +73.6 ps);
                                                                                                                                                     slice 100.7 ps on 2
                                                                                                                                                     request bits
=====  ==========================================  ========  ==========================================  ==========================================  ========================

A note on the flow was also recorded. If the flow's constraints held
``scan_en`` at 1, no clock edge would pass the clock gates in timing and
shift paths would get no hold repair. The flow therefore leaves ``scan_en``
free, and the sign-off modes set it by case analysis.

==================
2 Second review
==================

A second reading of the plan against the requirements found the four cases
below by working them through the access rules and the protocol. Nothing was
run for that reading. Each case and its disposition are listed below.

===  ==========================================  ========  ==========================================  ==========================================  ========================
ID   Failing case                                Severity  Disposition                                 Covered by                                  Result
===  ==========================================  ========  ==========================================  ==========================================  ========================
S1   Slots P and Q complete with four channels   high      Fixed by rule 7. The next slot's first      ``test=directed`` (two four-channel slots   pass
     each. Reads A(P), B(P), A(Q), B(Q) go in              read waits max(N-1, 1) beats after the      back to back). Return-bus model
     beats 0 to 3, so A(Q) reaches the write-              current slot's last read.
     back buffer while P's channels 2 and 3
     still need it.
S2   Wave 5 issues a sample A, then an empty     high      Fixed. Empty instructions pass through the  ``test=directed`` (empty instruction        pass
     instruction B in the next cycle. B,                   issue queue, so their source pulses keep    behind a non-empty one of the same wave).
     retired at once, pulses ``seq_src_valid``             acceptance order.                           Message model
     for wave 5 before A's coordinates are
     read.
S3   Only quad 6 is active, one quad per cycle   medium    Fixed. A hold register reloads in the       ``test=directed`` (returns to one pair      pass
     to slice 3 pair A. A read blocks a held               cycle it drains, and reads of a pair wait   every cycle, quad 6 only). Return-bus
     write a second time and the write lands in            while any hold register of that pair is     model
     cycle 7, past the latency limit.                      full.
S4   After a reset of one domain, the error      medium    Settled. A core reset clears the counters   ``test=core_reset`` and ``test=fab_reset``  pass
     counters and their AHB-Lite copies                    in the core, which sends its snapshot       (counters read after each reset alone)
     disagree.                                             continuously.
===  ==========================================  ========  ==========================================  ==========================================  ========================

=============================
3 Changes after the reviews
=============================

The changes below were made after the reviews, on evidence from a run. Each
was checked by recomputing the affected budget against the requirements. The
reset change of C4 changed the architecture, so it was reviewed once more by
a reviewer who had no part in it and who was given the requirements and the
changed sections of the interface, the plan, the constraints and the
sign-off configuration. That review reported the faults C14 to C18 with
their failing cases, and it worked through and found correct the reset
phases, widths, overlaps, power-up, test mode, the handshakes across both
resets and the constraints. The other rows have had no separate review.

===  ==========================================  ========  ==========================================  ==========================================  ========================
ID   Failing case                                Severity  Change                                      Covered by                                  Result
===  ==========================================  ========  ==========================================  ==========================================  ========================
C1   The first placed slice missed the capture   medium    Capture budgets of 60 ps (request, at the   ``make port-budgets`` on the routed slice,  slice pass; flat timing
     budget from ``ret_in`` by 35 to 44 ps,                top) and 100 ps (return and control, in     flat timing of the traverse                 open
     because a scan flop's setup time alone is             the slice), setup included. The request
     about 50 ps at the slow corner.                       margin falls to 37.7 ps and the return
                                                           margin to 142.7 ps.
C3   The routed slice missed setup from          medium    Return capture budget of 130 ps, setup      Sign-off timing of the rebuilt slice, and   capture paths pass (run
     ``ret_in`` to the capture registers by                included, and an earliest return arrival    flat timing of the traverse
     23 ps at the slow corner and hold by 6 ps             of 15 ps after the clock. The return        017); flat timing open
     at the fast one, because their clock                  margin falls to 112.7 ps.
     arrivals spread about 30 ps either side
     of the slice's mean.
C2   Repair split each bus crossing into two     medium    The bus cells are instantiated in the RTL   ``make port-budgets`` on the routed slice   pass (63.8, 46.3, 41.8
     cells (inverter and NAND on the request               (one SLVT OR2x6 per request bit, one SLVT                                               ps)
     bus, two buffers on the return bus), so               BUFx12f per return, control and reset bit)
     crossings took 109 and 116 ps against 65              and kept by the layout flow.
     and 50.
C4   ``core_rst_n`` falls just before a          high      Both resets enter a two-stage synchronizer  Sign-off crossings on the routed top,       crossings pass (7 of 7
     ``core_clk`` edge. The synchronizer's                 with no clear, which takes the assertion    ``test=core_reset`` and ``test=fab_reset``  items); bench 16 of
     asynchronous clear drops the core reset at            and the release at clock edges. The slice   (TSR Block Interface Specification,         16 and xcheck pass (run
     once, so it reaches the D input of every              reset register has no clear. The            section 8), ``make xcheck``                 033)
     synchronous-reset flop, and through the               synchronized reset gates ``seq_ready``,
     cleared slice reset register every slice              ``smp_req_valid`` and ``smp_rsp_credit``
     flop, inside the setup window. A flop can             one edge before the registers behind them
     go metastable and neighbours enter reset              are reset. The register port takes the
     on different edges. The crossing check                address phase without reset. ``fab_rst_n``
     named ``core_rst_n`` to                               is bounded as an asynchronous input.
     ``completed_valid`` as stage 1 of 2.
     ``fab_rst_n`` was asynchronous in the
     interface but timed as a ``fab_clk``
     input.
C5   The slice's timing view gave ret_in a       high      The view is written with the design's       Run 024 (ten sessions, one change each).    every traverse within
     setup time of +65 ps at the lowest slews              capacitance limit at 24 fF. The writer      Flat timing compares the view-based         1.4 ps of flat in both
     where the slice times the same capture at             times each input check with every output    traverses with flat ones and fails beyond   modes, pass (runs 045
     about -110 ps, so the top missed setup by             at that limit, 369 fF from the repeaters,   10 ps; its self-test plants a view 50 ps    and 049, record 033)
     124 ps into slice 7 (run 022).                        and the return capture taps the repeater's  late and asks for a 40 ps difference.
                                                           output net. Record 028 found the 14.7 ps
                                                           that stay at slice 7, whose ret_out the
                                                           top leaves open while the view times its
                                                           ret_in setup at the 24 fF bound (13.5 ps
                                                           in a probe); a bound of 17.7 fF left 11.4
                                                           ps. One corner a session (record 030)
                                                           parted the shift mode's return hold, as
                                                           OpenROAD dropped the clock gates' clock
                                                           arc with scan_en at 1 (record 031). Each
                                                           return bit now has a tap cell of its own
                                                           from the RTL on the repeater's input,
                                                           which the capture registers take, so no
                                                           input check depends on an output's load
                                                           (0045812). The top on it first missed
                                                           setup on slice 6's read inputs, because
                                                           its repair padded them on the estimate of
                                                           a rebalanced clock net; the slices' clocks
                                                           are now balanced and routed before repair
                                                           (ccbee58, record 033).
C6   The flow's timer and sign-off differed by   medium    The final stage times each corner in a      Run 023 and record 028: the 20 worst        gate: setup +1.5 ps
     20 to 27 ps on slice return crossings, so             session of its own on sign-off's            endpoints of each level in both timers on   (slice) and +4.0 ps
     repair worked on another picture than                 extractor, with the SDC read after the      one layout, and the flow gate.              (top), hold +4.4 and
     sign-off's.                                           parasitics; the top's repair times on the                                               +3.8 ps at FF (run 042);
                                                           same extraction. The flow gate and the                                                  sign-off +1.51 and +4.01
                                                           worst-endpoint table time in OpenROAD's                                                 ps, +4.39 and +3.80 ps;
                                                           timer, where the SDC helper takes the mean                                              the layout stages still
                                                           clock arrival as in sign-off (record 028).                                              read output budgets low
                                                                                                                                                   (safe side)
C7   Flat timing read -43.8 ps in the tag        medium    Repair on the corrected views. The slice's  Flat timing of both levels, runs 024 to     flat setup +2.4 ps at SS
     allocator, -40.9 ps in the packetizer and             write data port buffers join its west       030 and 040.                                (run 040): the slice's
     -26.6 ps on a register-file output (run               band, so the view's pin capacitance stays                                               write outputs are closed
     022), after repair steered by the false               under 13 fF and the top's west column                                                   on the early reading of
     return paths of C5.                                   takes one buffer, not three. The slice's                                                their budget (record
                                                           ECO closes its outputs on the early                                                     032); top sign-off setup
                                                           reading of the budget, which flat timing                                                passes
                                                           takes, by a larger launching register or
                                                           port buffer (f7756da).
C8   Register-file read inputs missed hold at    medium    Repair on sign-off's extraction; the slice  Window per slice (setup slack plus twice    window 20.1 to 28.7 ps
     FF by 1.0 ps with 1 to 7 ps between their             clock spine at 0.160 um on M7, so the far   hold slack), runs 025 to 041, and the       per slice (run 042);
     setup and hold checks (run 022).                      slices' clocks scale with the corner as     top's sign-off.                             sign-off setup +4.01 ps,
                                                           the top's do; each slice balanced on the                                                hold +3.80 ps (record
                                                           extracted wires after routing. The window                                               032)
                                                           was still 1 to 10 ps: the 5% derate on
                                                           both clock paths costs about 120 ps of it,
                                                           and the slice's RVT port and hold buffers
                                                           cost 2.5 ps of setup at SS for each ps of
                                                           hold at FF. They take their SLVT twins
                                                           after routing (f5e2e24, record 032).
C9   The top's static drop on VDD was 2.02% at   medium    M7 and M8 straps at half pitch, 5.4 and     The own drop analysis on the same layout    sign-off passes (run
     the slices' supply pins against its 2%                10.8 um.                                    with the grid rebuilt, the IR sum, and the  032); IR sum 1.54% on
     share (run 022).                                                                                  top's sign-off.                             VDD
C10  The router left 16 markers on M4 at two     low       With the wide spine (run 028) they fell to  The flow gate of the top.                   0 markers, flow gate
     west pins of every slice, against the                 8. Run 034 wrote the abstract with exact                                                passes (runs 040 and
     abstract's edge obstruction.                          edge shapes and each pin's own wire in the                                              042); DRC and routing
                                                           pin: no markers, but the top then missed                                                pass in sign-off (run
                                                           setup by 11.2 ps and hold by 6.1 ps on                                                  042, record 032)
                                                           register-file reads of slices 6 and 7, and
                                                           was not taken. With the wider read window
                                                           of C8 the same abstract (ce896b8, exact
                                                           shapes on the pin layers within 1 um of
                                                           the edges) was taken in run 040.
C11  The request crossing read 100.7 ps against  low       req_in keeps a minimum input delay of 25    make port-budgets on the routed slice, and  request crossing 75.4
     100 on two bits, and the station budget               ps, from the earliest req_out of the slice  make signoff.                               ps, station 91.8 ps,
     read 168.4 ps against 150 once hold repair            above, so no hold buffers go in front of                                                pass (run 052, record
     padded the station registers.                         the station register. Placing the output                                                034)
                                                           buffers first overflowed the band and was
                                                           not kept. A request band of eight rows
                                                           (run 035) met the crossing at 99.0 ps but
                                                           raised the clock insertion to 225.1 ps and
                                                           lost setup, and was not kept. An ECO that
                                                           gives the slowest bits' input buffer the
                                                           next size found no room beside those cells
                                                           in the packed band (run 041), and was not
                                                           kept. The gate fed straight from the pin
                                                           met the crossing at 81.0 ps but failed
                                                           sign-off's port buffer check (run 043),
                                                           and a BUFx6f input buffer found no room in
                                                           the band (record 033); neither was kept.
                                                           f2d0661 then built each request bit as an
                                                           inverting port buffer, an OAI21 merge gate
                                                           and the output buffer, with the launch and
                                                           station registers joined by an AOI21 gate
                                                           of their own: four inverting stages where
                                                           the buffer, AO221 and buffer had six
                                                           (record 034).
C12  The top's whole sign-off had never run to   medium    A whole run on the final layout, with its   runs/signoff.csv and record 029.            SIGNOFF PASS, 29 checks
     its end.                                              verdict recorded. The run on run 033 took                                               (record 029)
                                                           1 hour 44 minutes, most of it in the audit
                                                           of clocks, SDC, constrained endpoints and
                                                           exceptions.
C13  The README's layout pictures showed mostly  low       Routed pictures without wiring, macros      doc/images, by make pictures.               pass
     routing colours.                                      filled and labelled, regions shaded.
C14  Review of C4: a write whose data phase a    medium    A written value goes into a register image  test=fab_reset_phases: the master drives    pass; fails with the
     fabric reset cuts still reached the core.             only two fabric edges after it lands, when  an unwritten word from the pin fall, and    two-edge wait removed
     The image started while the synchronized              the synchronized reset is low. The          the request link must carry a beat in
     reset was high and carried the cut value              interface says that the cut value never     every cycle while the limits settle.
     (REQ_CREDITS 0 from the master's reset                reaches the core.
     data), so requests stopped for the whole
     fabric reset.
C15  Review of C4: after a core reset of 2 to 4  medium    The interface asks for a core reset of at   test=core_reset_phases: rounds of exactly   pass; fails with the
     cycles the slices' last register-file                 least 5 cycles, so the last access falls    5 cycles check that no register-file        slice reset two edges
     writes, made up to cycle A+3, fell after              before edge 0.                              access falls at or after edge 0.            later
     edge 0, into banks already out of reset.
C16  Review of C4: the order of the resets at    low       At power-up fab_rst_n is held for 2         The bench's start-up sequence, which fails  pass
     power-up was not given. With fab_clk still            fab_clk cycles with the clock running       when fab_rst_n is held for one edge.
     stopped, the core could apply a limit from            before core_rst_n is released (interface,
     the fabric side's power-up state.                     section 8).
C17  Review of C4: section 8 said that every     low       Every flip-flop that is reset has a         Document.                                   fixed
     flip-flop behind a reset has a synchronous            synchronous reset.
     reset, while the address-phase registers
     have none.
C18  Review of C4: three core assertions         low       The assertions wait until the core has      make sim-reset, make xcheck.                pass
     compared with beats and selects from                  been out of reset for the edges they look
     before a short reset, and the four-state              back over; the four-state check starts at
     check started one edge early for the new              edge A+5.
     timing.
C19  With the read inputs' ECO margin of 5 ps    medium    The slice's ECO gives a read input's        The top's flow gate and sign-off; the       top hold +2.23 ps at FF
     the slice of run 050 kept RVT hold buffers            buffers their SLVT twins down to 2 ps of    windows per slice in record 034.            (run 053, record 034)
     on 165 read inputs, and the top of run 051            the input's own hold, where the other ECO
     missed hold at FF by 5.4 ps on slice 7's              steps keep 5 ps (0f38a7d); 49 inputs keep
     read inputs, whose window between setup               some RVT cells.
     and hold fell to 0.2 ps.
C20  The tag allocator's assertion compared a    medium    The assertion holds the tag to the limit    Bench run test=tag_limit_churn at L = 8     pass at both lane
     take with the limit of the same cycle, so             of two cycles before and the count to the   and 4, which fails on the previous          counts; netlist
     a legal TAG_LIMIT write of 1 over 128                 limit of one cycle before, as the logic     assertion; equivalence of the top.          unchanged (record 035)
     during full-wave traffic fired it.                    applies them (775c70d).
C21  The shift constraints held scan_en at 1 on  high      The shift constraints hold scan_en on the   make clocked-registers at both levels in    every clock pin rising;
     its port, which stops the rising clock at             pins that its tree reaches and leave the    both modes, which fails on the previous     shift hold +0.85 ps
     every clock gate in OpenROAD's timer, so              gates' SE pins free (47b6db5).              constraints; sign-off's shift mode.         (slice), +2.23 ps (top)
     sign-off's shift mode timed no scan hop                                                                                                       (record 035)
     behind a gate at either level.
===  ==========================================  ========  ==========================================  ==========================================  ========================
