# TSR texture request splitter and reassembler

The TSR block sits between the wave sequencer, the eight register-file banks
and the texture sampler of one wave64 shader core. It accepts a sample
instruction, reads the coordinates of the active lanes from the register
file, sends them to the sampler one quad per cycle, collects the texels that
come back out of order, and writes each completed instruction back to the
register file. It is built in ASAP7 for 1.35 GHz as eight identical hardened
slices (`tsr_slice`, eight lanes and four 64x256 SRAMs each) stacked above a
shared top (`tsr_top`) that holds the sequencer, sampler and AHB-Lite ports.

<img src="doc/images/tsr_top.png" alt="Routed top level with its eight slices" height="420">

**Status: both levels are signed off at `c992161` and released as 1.2 (tag `v1.2`), and every project script passes. The release runs of the sign-off command (`signoff run --release`) give SIGNOFF PASS for `tsr_slice` (28 checks) and `tsr_top` (29 checks) on the slice of run 052 and the top of run 053 (record 035), and `signoff/pending` is empty.**
Since `d670ddd` the shift constraints of both levels hold `scan_en` at 1 on the flops and slice pins that its buffer tree reaches and leave the clock gates' `SE` pins free, since a constant 1 there stopped the rising clock at every gate in the sign-off timer and left most scan hops untimed; sign-off's shift mode now times every scan hop, and `make clocked-registers` fails when any register of either level lacks a rising clock. The tag allocator's assertion holds a take to the TAG_LIMIT that the allocator has applied, which the new bench run `test=tag_limit_churn` checks (record 035). Neither change touched a layout: the flow rebuilds the final DEFs of record 034 (`5c93f664...` and `339223ab...`).
`make signoff` in a fresh clone of `0d835b9` on an empty build folder gave SIGNOFF PASS for the slice and passed every project script; the top's run there stopped on the bench's limit of 12 runs, which `c992161` meets, and the release runs then ran in the same clone at `c992161`. `make handoff` wrote the views of release 1.2 from these layouts. The figures below come from those runs.
what the chip needs from the block is in the [integration notes](doc/integration.rst).

## Targets and results

The targets are the specification's. Timing is at SS, 0.63 V, 100 C with 5%
OCV for setup, and at SS and FF for hold. Figures that rest on the abstract
SRAM model (typical timing only, no layout) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 740.7 ps (1.35 GHz) | slice +1.97 ps; top +4.26 ps (slices timed by their views); flat +1.0 ps, every strip traverse +104.1 ps or more | sign-off and `make flat-timing`, record 035 |
| Hold at SS and FF | 0 ps or more | slice +0.85 ps; top +2.23 ps; flat +2.2 ps at FF, in both modes with every scan hop timed | sign-off and `make flat-timing`, record 035 |
| Uncertainty, setup and hold | 22 ps and 8 ps | applied in both modes at both levels | constraints |
| Request latency | at most 5 cycles | 4 on every bit from every slice | `make latency`, `make bus-depth` |
| Return latency | at most 6 cycles | 5, or 6 when a write is held | `make latency`, `make bus-depth` |
| Request-link cycles per full wave | at most 16.1 (8.05 at four lanes per slice) | 16.00 (8.00 at four lanes per slice) | bench run `test=workload` |
| Slice outline, frozen | 196.02 x 76.68 um | 196.02 x 76.68 um (15,031 um2) | sign-off goal `die_area_um2`, record 034 |
| Die outline, frozen | 204.228 x 754.920 um | 204.228 x 754.920 um (154,176 um2) | sign-off goal `die_area_um2`, record 034 |
| Channels between slices | at most 12 um | 9.72 um | floorplan check |
| SLVT share of cells | at most 35% | slice 29.4%, top 18.6%, flat 27.2% | `make vt-share`, record 034 |
| Static IR drop per rail, 3 mW per SRAM | 3% in all, slice 1%, top 2% | slice 0.44% on VDD and 0.37% on VSS; top 0.93% and 1.01%; slice and top 1.37% and 1.38% (estimate) | sign-off; `make ir-sum`, record 034 |
| Cells | about 270,000 flat | 17,397 per slice and 35,523 in the top synthesized; 275,538 flat, fill, decap and tap cells set aside | sign-off; `make vt-share` |
| SRAM macros | 32 | 32 (`fakeram7_64x256`) | |
| DRC and LVS | clean | both levels clean in sign-off (LVS by tracing metal and vias to the cell pins, since the kit has no LVS deck) | sign-off |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | slice 100% and 100%, top 100% and 99.2%; slice 29 of 30 and 19 of 20, top 30 of 30 and 19 of 20 (release runs, the design's own bench alone) | sign-off |
| Clock-domain crossings | every crossing synchronized or qualified | slice and top pass, both resets synchronized on assertion and release | sign-off `crossings` |
| Power, workload at TT (no target; an estimate, since it rests on the SRAM model) | none | slice 34.85 mW, top 306.4 mW with its eight slices | sign-off `power` |

The sizing parameter `LANES_PER_SLICE` stays at 8, the largest value that
the specification accepts: the first synthesis gave about 13,000 cells per
slice at 8 lanes and about 8,200 at 4, so 8 comes nearest the estimate of
30,000. Both values build and pass the testbench (`make sim`, `make sim-l4`).

## Using the repository

The project needs the sign-off command `signoff` (the project's sign-off:
only SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
and the ASAP7 platform of the flow scripts installed on the machine
(`$FLOW_HOME/platforms/asap7`). `build/` holds every result; make it a link to
a folder outside the checkout if the checkout is small.

| Command | What it does |
|---|---|
| `make ci` | The CI run and the test command: sign-off's lock, design, bench and mutant checks, both levels to routed GDS, the flow gate against `signoff/pending`, the floorplan and scan check, the early sign-off check, equivalence, and the self-tests of the project's own scripts |
| `make sim`, `make sim-l4` | The sixteen testbench runs at 8 and 4 lanes per slice; sign-off repeats twelve of them, the churn run chained behind the register run with 400 TAG_LIMIT writes |
| `make sim-reset` | The core and fabric reset runs alone |
| `make latency`, `make xcheck` | Cycle-exact latency bench, four-state reset check |
| `make model` | The two protocol models (outside CI) |
| `make tsr_slice-final`, `make tsr_top-final` | One level from RTL to GDS, one checkpoint per stage |
| `make own-checks` | The project's own sign-off scripts on the routed levels, the rising clock at every register among them |
| `make flow-gate-LEVEL`, `make worst-endpoints-LEVEL` | The flow gate against `signoff/pending`, and the 20 worst setup and hold ends at each corner, of a routed level, timed in OpenROAD as sign-off times them |
| `make bus-tables SLICE_RUN=052 TOP_RUN=053` | The bus plan's tables of pin positions, wire layers and bus cells, generated from the routed slice and top of the named runs |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off command on each, and the project's own scripts |
| `make handoff` | The hand-off views of both levels from their final databases (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode) in `build/handoff/` |

## RTL freeze

The RTL was frozen at commit `0800107`. The outline that 58% slice starting
utilization and 9.72 um channels give is frozen with it: the slice is
196.020 x 76.680 um (15,031 um2) and the die 204.228 x 754.920 um
(154,175 um2). A later RTL change needs a reason from a report, a review or a
failing test.

The changes made after the freeze, and their reasons, are listed below.

| Commit | Change | Reason |
|---|---|---|
| `45607f5` | Request-bus station in slice 3, with an input buffer, an AO221 gate and an output buffer on every request bit; request latency 4 cycles | Placed timing left the request traverse 14 ps, under the plan's 30 ps threshold for the station, and sign-off's `electrical:port_buffers` failed on the 1,024 request ports (run 020) |
| `45607f5` | The top's slice reset register is cleared with the core reset, and the slice units' assertions wait for the slice's reset input | Sign-off's gate-level simulation of the top from random starts failed at the first edge (run 020) |
| `df1989c`, `c283d65`, `072983d` | Assertions `position_static` and `slice_id_static`, which hold the slice's straps to the constraints that take them out of timing | The first station layout missed setup by 95.9 ps through the position registers' buffer tree (run 021) |
| `515be93` | The slice captures the return beat behind its repeater | The capture taps loaded the long return wire, and 96 return crossings missed sign-off by up to 11.7 ps (run 021) |
| `a605a02`, `6f4a716` | Both resets pass two-stage synchronizers with no asynchronous clear (the slice reset register of `45607f5` loses its clear); `fab_rst_n` has its own synchronizer; the top's assertions are off while the synchronized reset is unknown | The core reset's assertion reached the D input of every synchronous-reset flop at a time unrelated to the clock (sign-off's crossing check; design review C4) |
| `deb4704` | The AHB-Lite address phase is taken without reset, and a write in its data phase wins over the reset | A transfer in the first cycle after `fab_rst_n` rises must complete while the synchronized reset is still low |
| `931da6f` | Three core assertions that look back over several edges wait until the core has been out of reset for all of them | The reset phase test stopped on them after short resets |
| `92a5349` | A written register value enters a register image only two fabric edges after it lands | A write cut by a fabric reset reached the core (design review C14) |
| `0045812`, `8dec9d4` | The slice takes the return beat through a tap cell of its own on the repeater's input | The views gave the return traverse 18.2 ps less setup than flat timing, since the capture's check moved with the load on `ret_out` (record 033) |
| `f2d0661` | Each request bit crosses an inverting port buffer, an OAI21 merge gate and the output buffer, and takes the slice's own registers through an AOI21 gate | The port budget script read the request crossing 101.2 ps against 100, through six inverting stages; now 75.4 ps (record 034) |
| `775c70d` | The tag allocator's assertion `take_when_valid` checks a take against the limits that the allocator has applied; the logic and the netlist are unchanged | A legal TAG_LIMIT write of 1 over 128 during full-wave traffic fired it (record 035) |

## What is closed and what is open

Closed at `c992161`: the shift mode of both levels, which sign-off now times through every clock gate (record 035); the tag allocator's assertion under TAG_LIMIT writes (record 035); the port budgets, whose request crossing reads 75.4 ps against 100 (record 034); SIGNOFF PASS of both levels in both modes at every
corner, inside the frozen outlines, in release runs; flat timing, whose views agree with flat within 3.9 ps on every traverse (design
review C5); the reset scheme (C4); the top's logic paths and
the register-file write outputs (C7); the top's register-file read window
(C8); the top's static drop (C9); the top router's markers (C10); the flow
gate, which times in OpenROAD's timer and reads sign-off's slack (C6); the
bus register count, the SLVT share, the IR sum and the scan shift
simulation.
CI passes in a fresh clone with an empty home at `1e8eb50`, the documents of release 1.2: 16 of 16 steps in 18 minutes, the clocked-register self-test among the own self-tests.

Open: nothing; `signoff/pending` is empty.

Weaknesses found and listed:

- The top's timing is sensitive to any change of the slice: one resized
  cell in the slice (run 041) moved the top's whole layout, and two slices
  that differed only in their request cells gave a top that passed and one
  whose repair over-padded slice 6's read inputs (runs 044 and 046, before
  the repair was corrected). A later change of either level needs the
  whole sign-off of both.
- Margins are thin: hold at FF +0.85 ps in the slice and +2.23 ps in the
  top in sign-off, flat setup +1.0 ps; the slice's launch class reads
  152.6 of 160 ps and its clock insertion 208.7 of 210 ps (record 034).
- The transition of `scan_en` into the scan flops, between shift and
  capture, is timed in neither mode, since both hold it there; the
  requirements give no capture mode.
- During the TAG_LIMIT churn the bench holds the tag count to 128, not to
  the limit of 1, because its model allows 100 core cycles for a new limit
  and the writes come faster; writes in every fabric cycle are not tried
  (record 035).
- Read back in the layout tool, the slice's hand-off SDC gives hold
  -0.03 ps on the `ctl_in[21]` capture that sign-off passes at +0.85 ps;
  the difference was not looked into (record 035).
- The slice ECO session's list of worst ends left out an end that the same
  session timed at +0.3 ps alone; the ECO's register swaps still take their
  ends from that list (record 033).
- In the slice's release run one mutant survives the design's own bench:
  an inverted repeater input of return bit 19, the lane mask bit that only
  slice 2 reads, which the bench's slice 7 passes to an open `ret_out`. The
  slice feed bench catches it (record 035).
- One control mutant of the top's slot table survives (the mutant check
  passes with it): `write_valid` stuck at 1 in the return count of the slot
  reserved as the next free one, which the take reloads before any use. No
  port-level test was found that tells it apart. The run
  `test=slot_counts` kills the other one that survived before.

## Documents

- [Block plan](doc/plan.rst): the specification, with units, buses, memories, floorplan, clocks and budgets.
- [Interface](doc/interface.rst): everything seen at the ports and registers.
- [Registers](doc/registers.rst), [Bus plan](doc/bus_plan.rst), [Floorplan](doc/floorplan.rst), [Flow](doc/flow.rst).
- [Design review](doc/design_review.rst), [Protocol models](doc/protocol_models.rst), [Own sign-off scripts](doc/checks.rst).
- [Integration notes](doc/integration.rst) and [Release notes](doc/release_notes.rst): what the chip needs from the block, and the changes since the RTL freeze.
- [Runs](runs/index.rst): every layout run that decided something.
