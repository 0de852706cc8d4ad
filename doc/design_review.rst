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
``test=NAME``.

=====  ==========================================  ========  ==========================================  ==========================================  ===========
ID     Failing case                                Severity  Fix                                         Covered by                                  Result
=====  ==========================================  ========  ==========================================  ==========================================  ===========
R1     The sequencer had no event telling it that  high      Source and done pulses with wave and        Reference-model check of every pulse in     not run yet
       coordinates were read or results written,             destination. Completion order is free,      every case, and ``test=same_destination``
       so a read of r8 after a sample into r8                and the sequencer waits for done before
       could not wait, and two writers of r8                 a second writer of the same registers.
       finished in either order.
R2     Slots a and b complete back to back. b's    high      Two information registers per slice,        ``test=back_to_back_completion`` checks     not run yet
       write-back information arrives while a's              loaded at the depth of the data, and        every ``rf_wr_*`` beat and four cycles
       channels 2 and 3 are still being written,             channel 0 taken from the SRAM output        between channel 0 of four-channel slots.
       so they go to b's registers, and the                  (rule 5).                                   Return-bus cycle model.
       write-back takes five cycles.
R3     Two instructions accepted in consecutive    high      Issue commands at least four cycles         ``test=consecutive_issue`` with distinct    not run yet
       cycles from idle issue one cycle apart                apart, selects timed from the issue         coordinate registers and descriptors,
       while the read port is busy for four, so              actually sent, and the descriptor and       checked at ``smp_req_*``, and a slice
       a staging entry gets stale coordinates.               coordinate register kept per slot.          assertion on issue spacing.
       The slot table lacked the descriptor and
       coordinate register.
R4     A pair read could not share a beat with a   high      A read of the same pair goes first in the   ``test=workload`` with in-order, reverse,   not run yet
       write to the same pair. At L = 4 each read            named slice and the write waits one cycle   random and even-quads-first returns at
       cost a beat, an even-quads-first order at             in its hold register. Reads are delayed,    L = 8 and 4, asserting the link rate,
       L = 8 gave 17 cycles per wave, and the                never writes (rules 1 to 4).                return latency and an empty return queue.
       return queue grew past the latency limit.                                                         Return-bus cycle model.
R5     With the station fallback, slices on        medium    Slices south of the station delay their     Station not taken. If taken, the            not run yet
       either side of the station had different              launch by one cycle by ``slice_id``. Only   testbench runs with it and the register
       request depths, so quads of two waves met             the request bus can get the station.        count checks equal depth from every
       on the OR bus.                                                                                    slice's launch register.
R6     An empty instruction makes no packet and    high      Empty instructions are retired with both    ``test=empty_burst``, three empty           not run yet
       gets no return, so its slot and entry                 pulses and no other effect.                 instructions then a full one. Message
       are never freed. Two of them stop intake.                                                         model.
R7     Two returns for one slot in consecutive     medium    Counting with a bypass, and a tag freed     ``test=return_order`` with reverse and      not run yet
       cycles counted as one, and freeing a tag              after its final return is counted.          back-to-back returns. Message model.
       on the beat marked last freed it early
       under reverse order.
R8     A core reset alone in mid-traffic left the  high      The core reset is shared with the sampler   ``test=core_reset`` with the sampler        not run yet
       sampler holding tags and credits that the             side, the sequencer and the banks. Both     released one cycle before and after the
       block had forgotten. An old tag 0 return              ends restart credits from fixed counts.     block and an instruction in the first
       landed in a new slot, credits were lost               The asserted reset forces ``seq_ready``     cycle after, asserting that nothing
       or doubled, and ``seq_ready`` stayed high.            and ``smp_rsp_credit`` low at once.         crosses an ``smp_`` port in reset.
R9     An AHB-Lite access in the first cycle       high      ``fab_rst_n`` is HRESETn with synchronous   ``test=fabric_reset_access``, a write and   not run yet
       after ``fab_rst_n`` rises was lost to a               release, taken as a synchronous reset by    separately a read in the first legal
       release synchronizer.                                 the fabric domain.                          cycle, read back and checked.
R10    A dropped return beat never returned its    high      Checks at the lookup, after the queue.      ``test=bad_returns`` with nine unknown      not run yet
       credit, so eight bad beats stopped the                Every beat returns its credit when it       tags, a repeat while the first copy is
       link, and a repeat still queued passed                leaves the queue.                           queued and a bad position, checking
       the check and completed a slot early.                                                             counters and eight credits back.
R11    The register crossing failed across a       medium    The fabric side resends its image after     ``test=reset_crossing``, each reset alone   not run yet
       reset of either side. Limits and                      either reset and the core runs on           with non-default limits in mid-traffic,
       registers disagreed, and a reset just                 defaults until it arrives. Held words are   and a fabric reset swept over two fabric
       after a write could load a value nobody               not reset. Counters count in the core.      cycles after a write.
       wrote.
R12    A 40 um top region held about 11,400        high      Top region 58 um tall, die about 204 x      Trial synthesis of the top's own logic      not run yet
       flip-flops and the return queue at about              848 um, capture and broadcast registers     and its placed utilization in the
       76% before buffers and clock tree.                    along its north edge.                       floorplan check.
R13    Slice 7 decoded its capture enable from     medium    Capture enables registered from the         Slice timing from ``ret_in`` to capture     not run yet
       ``ret_in`` in the capture cycle, about                control bus one beat early.                 against 40 ps, and flat timing.
       210 ps against 100 ps, failing in LVT.
R14    The SRAM row was short of about 316         medium    Pin channels of about 20 um and bus bits    Global route of the slice floorplan with    not run yet
       vertical tracks, with 679 tracks per                  spread across the whole slice width,        SRAMs, pins, grid and bus nets, with its
       14 um channel for 1,040 SRAM pins and                 clear of the channel mouths.                overflow, before the outline is frozen.
       1,151 bus wires crossing the row.
R15    A request crossing takes 69 ps in LVT and   medium    65 ps per slice on the request bus, 50 ps   Slice timing of ``req_in`` to ``req_out``   not run yet
       59 ps in SLVT, so 60 ps needed SLVT, and              on the others, launch 120 ps, derate        and ``ret_in`` to ``ret_out``, and flat
       the launch and derate were understated.               46 ps, and SLVT bus cells.                  timing of the traverse.
=====  ==========================================  ========  ==========================================  ==========================================  ===========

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

===  ==========================================  ========  ==========================================  ==========================================  ===========
ID   Failing case                                Severity  Disposition                                 Covered by                                  Result
===  ==========================================  ========  ==========================================  ==========================================  ===========
S1   Slots P and Q complete with four channels   high      Fixed by rule 7. The next slot's first      ``test=back_to_back_completion`` with two   not run yet
     each. Reads A(P), B(P), A(Q), B(Q) go in              read waits max(N-1, 1) beats after the      four-channel slots. Return-bus cycle
     beats 0 to 3, so A(Q) reaches the                     current slot's last read.                   model.
     write-back buffer while P's channels 2
     and 3 still need it.
S2   Wave 5 issues a sample A, then an empty     high      Fixed. Empty instructions pass through the  ``test=empty_burst`` with an empty          not run yet
     instruction B in the next cycle. B,                   issue queue, so their source pulses keep    instruction right after a sample of the
     retired at once, pulses ``seq_src_valid``             acceptance order.                           same wave.
     for wave 5 before A's coordinates are
     read.
S3   Only quad 6 is active, one quad per cycle   medium    Fixed. A hold register reloads in the       ``test=single_quad_stream``, quad 6 only    not run yet
     to slice 3 pair A. A read blocks a held               cycle it drains, and reads of a pair wait   at one quad per cycle, asserting return
     write a second time and the write lands               while any hold register of that pair is     latency. Return-bus cycle model.
     in cycle 7, past the latency limit.                   full.
S4   After a reset of one domain, the error      medium    Settled. A core reset clears the counters   ``test=reset_crossing``, counters read      not run yet
     counters and their AHB-Lite copies                    in the core, which sends its snapshot       after each reset alone.
     disagree.                                             continuously.
===  ==========================================  ========  ==========================================  ==========================================  ===========

=============================
3 Changes after the reviews
=============================

The changes below were made after the reviews, on evidence from a run. Each
was checked by recomputing the affected budget against the requirements. None
has had a separate review yet.

===  ==========================================  ========  ==========================================  ==========================================  ===========
ID   Failing case                                Severity  Change                                      Covered by                                  Result
===  ==========================================  ========  ==========================================  ==========================================  ===========
C1   The first placed slice missed the capture   medium    Capture budgets of 60 ps (request, at the   Slice timing of ``ret_in`` to the capture   not run yet
     budget from ``ret_in`` by 35 to 44 ps,                top) and 100 ps (return and control, in     registers, and flat timing of the
     because a scan flop's setup time alone is             the slice), setup included. The request     traverse.
     about 50 ps at the slow corner.                       margin falls to 37.7 ps and the return
                                                           margin to 142.7 ps.
C2   Repair split each bus crossing into two     medium    The bus cells are instantiated in the RTL   Slice timing of every crossing against its  not run yet
     cells (inverter and NAND on the request               (one SLVT OR2x6 per request bit, one SLVT   budget.
     bus, two buffers on the return bus), so               BUFx12f per return, control and reset bit)
     crossings took 109 and 116 ps against 65              and kept by the layout flow.
     and 50.
===  ==========================================  ========  ==========================================  ==========================================  ===========
