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

**Status: both levels are signed off at `d670ddd`, and every project script passes: `make signoff` from a clean checkout gives SIGNOFF PASS for `tsr_slice` (29 checks) and `tsr_top` (30 checks) on the slice of run 052 and the top of run 053 (record 034), and `signoff/pending` is empty. The last release is still 1.1 (tag `v1.1`); no release has been cut from these layouts.**
Since `3c3a2ef` each request bit crosses the slice in four inverting stages (an inverting port buffer, an OAI21 merge gate and the output buffer, with an AOI21 gate for the slice's own registers) in place of six, which takes the request crossing from 101.2 ps to 75.4 ps against its 100 ps budget, and the slice's ECO gives the register-file read inputs their SLVT cells down to a hold margin of 2 ps, which keeps the top's read window open (record 034). `make signoff` in a fresh clone of `d670ddd` on an empty build folder (55 minutes) rebuilt both layouts (final DEFs `5c93f664...` and `339223ab...`), ran the whole sign-off command on each level, whose record check passed at both against `runs/signoff.csv`, and then the project's own scripts, which all pass. The figures below come from that run. The top's rows of `runs/signoff.csv` are still those of `3c3a2ef`, within tolerance of this run.
The release runs of the sign-off command (`signoff run --release`) last passed on the release 1.1 layouts at `865928c` (record 032); they have not been run on these layouts, and `make handoff` has not been run on them either (it last ran at `083ff51`, on the layouts of `3c3a2ef`).
what the chip needs from the block is in the [integration notes](doc/integration.rst).

## Targets and results

The targets are the specification's. Timing is at SS, 0.63 V, 100 C with 5%
OCV for setup, and at SS and FF for hold. Figures that rest on the abstract
SRAM model (typical timing only, no layout) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 740.7 ps (1.35 GHz) | slice +1.97 ps; top +4.26 ps (slices timed by their views); flat +1.0 ps, every strip traverse +104.1 ps or more | sign-off and `make flat-timing`, record 034 |
| Hold at SS and FF | 0 ps or more | slice +0.85 ps; top +2.23 ps; flat +2.2 ps at FF | sign-off and `make flat-timing`, record 034 |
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
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | slice 100% and 100%, top 100% and 99.2%; slice 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | sign-off |
| Clock-domain crossings | every crossing synchronized or qualified | slice and top pass, both resets synchronized on assertion and release | sign-off `crossings` |
| Power, workload at TT (no target; an estimate, since it rests on the SRAM model) | none | slice 34.85 mW, top 306.5 mW with its eight slices | sign-off `power` |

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
| `make sim`, `make sim-l4` | The fourteen testbench runs at 8 and 4 lanes per slice, twelve of which sign-off repeats |
| `make sim-reset` | The core and fabric reset runs alone |
| `make latency`, `make xcheck` | Cycle-exact latency bench, four-state reset check |
| `make model` | The two protocol models (outside CI) |
| `make tsr_slice-final`, `make tsr_top-final` | One level from RTL to GDS, one checkpoint per stage |
| `make own-checks` | The project's own sign-off scripts on the routed levels |
| `make flow-gate-LEVEL`, `make worst-endpoints-LEVEL` | The flow gate against `signoff/pending`, and the 20 worst setup and hold ends at each corner, of a routed level, timed in OpenROAD as sign-off times them |
| `make bus-tables SLICE_RUN=045 TOP_RUN=049` | The bus plan's tables of pin positions, wire layers and bus cells, generated from the routed slice and top of the named runs |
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

## What is closed and what is open

Closed at `d670ddd`: the port budgets, whose request crossing reads 75.4 ps against 100 (record 034); SIGNOFF PASS of both levels in both modes at every
corner, inside the frozen outlines (record 034); flat timing, whose view
comparison of the return traverse now agrees within 1.4 ps (18.2 ps in
release 1.1), after the slice took its return beat through a tap cell and
the top's repair balanced the slices' clocks on routed clock nets (design
review C5, record 033); the reset scheme (C4); the top's logic paths and
the register-file write outputs (C7); the top's register-file read window
(C8); the top's static drop (C9); the top router's markers (C10); the flow
gate, which times in OpenROAD's timer and reads sign-off's slack (C6); the
bus register count, the SLVT share, the IR sum and the scan shift
simulation.
CI passes in a fresh clone with an empty home: 16 of 16 steps in 16 minutes at `0f38a7d`, the flow of these layouts, and again at `7e6238d` (the documents of this run) in 16 minutes.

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
- The bus plan's generated tables and the layout pictures still show runs
  045 and 049; they were not made again from runs 052 and 053.
- The slice ECO session's list of worst ends left out an end that the same
  session timed at +0.3 ps alone; the ECO's register swaps still take their
  ends from that list (record 033).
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
