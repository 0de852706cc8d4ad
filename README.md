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

**Status: release 1.0. Both levels are signed off: the sign-off command gives SIGNOFF PASS for `tsr_slice` and for `tsr_top`, last in `make signoff` from a clean checkout at `883585d` (29 and 30 checks, record 031).**
Release 1.0 is commit `0d12ba9` (tag `v1.0`); the commits after it change documents and the project's own scripts (flat timing, `make signoff`, `make docs`), not the design, constraints or flow. Its layouts are those of runs 031 (slice) and 033 (top), built by the flow of commit `f6b48da`,
which the later commits leave unchanged; fresh clones' CI runs at `1df0bb7` and `1d2fa70` rebuilt both final DEFs bit for bit at `THREADS=4`.
The figures below come from the two whole sign-off runs, recorded in `runs/027_signoff.rst` (slice) and `runs/029_top_signoff.rst` (top) and in
`runs/signoff.csv`, and from the project's own scripts on the same layouts (`make own-checks`, `doc/checks.rst`);
the flat-timing figures come from `runs/030_flat_timing_sessions.rst` (scripts of commit `a3b4890`) and, for the shift mode's view-based session, from `runs/031_clean_signoff.rst` (commit `4c08894`), on those layouts rebuilt bit for bit.
`make signoff` ran as one command in a fresh clone of commit `883585d` on an empty build folder (record 031, 64 minutes): it rebuilt both layouts bit for bit, and both levels gave SIGNOFF PASS (slice 29 checks, top 30 with its record check against `runs/signoff.csv`); of the project's own scripts, flat timing and the port budgets failed as listed below, and every other passed.
The slice's timing views are written one corner a session, without the constraints' driving cells (`flow/abstract.tcl`), as they were for the signed-off top.
The release runs of the sign-off command (`signoff run --release`, its release bars applied) pass too: SIGNOFF PASS for the slice (29 checks) and the top (30 checks), record 029.
The project's own scripts pass the bus register count, the SLVT share, the IR sum and the scan shift simulation;
flat timing and the port budgets still list misses, and the top's router leaves 8 markers against the slice abstract, where the GDS passes DRC.
Each stands in `signoff/pending` with its figure, cause and attempts, and in the list below.
The hand-off views are built by `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode; last built at `94cccb3`, on the release layouts);
what the chip needs from the block is in the [integration notes](doc/integration.rst).

## Targets and results

The targets are the specification's. Timing is at SS, 0.63 V, 100 C with 5%
OCV for setup, and at SS and FF for hold. Figures that rest on the abstract
SRAM model (typical timing only, no layout) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 740.7 ps (1.35 GHz) | slice +2.3 ps; top +0.08 ps (slices timed by their views); flat -15.5 ps on register-file outputs of slice 6 (see below), every strip traverse +55.1 ps or more | sign-off, records 027, 029 and 031; `make flat-timing`, records 030 and 031 |
| Hold at SS and FF | 0 ps or more | slice +4.4 ps; top +0.42 ps; flat +0.2 ps at FF | sign-off, records 027, 029 and 031; `make flat-timing`, records 030 and 031 |
| Uncertainty, setup and hold | 22 ps and 8 ps | applied in both modes at both levels | constraints |
| Request latency | at most 5 cycles | 4 on every bit from every slice | `make latency`, `make bus-depth` |
| Return latency | at most 6 cycles | 5, or 6 when a write is held | `make latency`, `make bus-depth` |
| Request-link cycles per full wave | at most 16.1 | 16.00 (8.00 at four lanes per slice) | bench run `test=workload` |
| Slice outline, frozen | 196.02 x 76.68 um | 196.02 x 76.68 um (15,031 um2) | sign-off goal `die_area_um2`, run 031 |
| Die outline, frozen | 204.228 x 754.920 um | 204.228 x 754.920 um (154,176 um2) | sign-off goal `die_area_um2`, run 033 |
| Channels between slices | at most 12 um | 9.72 um | floorplan check |
| SLVT share of cells | at most 35% | slice 24.0%, top 11.4%, flat 21.5% | `make vt-share`, run 033 |
| Static IR drop per rail, 3 mW per SRAM | 3% in all, slice 1%, top 2% | slice 0.35% and 0.36%; top 0.92% on VDD and 1.00% on VSS; slice and top 1.27% and 1.36% (estimate) | sign-off; `make ir-sum`, record 031 |
| Cells | about 270,000 flat | 15,726 per slice and 35,523 in the top synthesized; 266,609 flat, fill, decap and tap cells set aside | sign-off; `make vt-share` |
| SRAM macros | 32 | 32 (`fakeram7_64x256`) | |
| DRC and LVS | clean | both levels clean in sign-off (LVS by tracing metal and vias to the cell pins, since the kit has no LVS deck) | sign-off |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | slice 100% and 100%, top 100% and 99.2%; slice 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | sign-off |
| Clock-domain crossings | every crossing synchronized or qualified | slice and top pass, both resets synchronized on assertion and release | sign-off `crossings` |
| Power, workload at TT (no target; an estimate, since it rests on the SRAM model) | none | slice 34.57 mW, top 301.2 mW with its eight slices | sign-off `power` |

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
| `make bus-tables SLICE_RUN=031 TOP_RUN=033` | The bus plan's tables of pin positions, wire layers and bus cells, generated from the routed slice and top of the named runs |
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

## What is closed and what is open

Closed in this release: SIGNOFF PASS of both levels in both modes at every
corner, inside the frozen outlines; the reset scheme (both resets
synchronized on assertion and release, design review C4 and its second
review); the slice view's output load (C5, but for the return comparison
below); the top's logic paths (C7), its
register-file window (C8) and static drop (C9); the flow gate, which now
times in OpenROAD's timer and reads sign-off's slack to 0.1 ps on both
levels (C6, record 028); the bus register count, the SLVT share, the IR sum
and the scan shift simulation; the flat-timing self-test, whose late-view
fault now has to part the return traverse by more than 40 ps. CI passes in
a fresh clone: 16 steps in 29 minutes at `1df0bb7` and 31 minutes at
`1d2fa70`, each with a sign-off run sharing the machine, and 33 minutes at
`87e5adb` alone on it, 19 minutes at `fa0d4c6` alone on the machine,
with the flat-timing self-test of one-corner sessions, 16 minutes at
`94cccb3` beside layout runs on a faster machine, and 15 minutes at
`7f53ce3` alone on it, with the run records parsed among the documents.
`make signoff` ran as one command from a clean checkout at `883585d`
(record 031): SIGNOFF PASS at both levels, with the own scripts' verdicts
below. In the shift mode the view-based session of flat timing now keeps
the clocks behind the top's clock gates, which OpenROAD's timer dropped with
`scan_en` held at 1 (record 031, `4c08894`); the views now find every
traverse in that mode and agree with flat within 4.2 ps but for the return
setup.

Open, each in `signoff/pending` with its figure, cause and attempts:

- **Flat timing** fails (record 030, one corner a session, on the same
  layouts rebuilt bit for bit). It reads -15.5 ps of setup on the
  register-file write data outputs of slice 6. Both sessions now hang the
  top's output budgets on the same reference register and agree on the
  data arrival within 0.5 ps, but the layout tool, which runs the flat
  session, times the budget's capture side on that register's early,
  derated clock arrival, where OpenROAD, like sign-off, takes its late
  arrival and reads +28.8 ps. The view-based return traverse reads 14.5 ps
  below flat, past the 10 ps allowed: the view times the `ret_in` setup
  with `ret_out` at its 24 fF bound, while the top leaves slice 7's
  `ret_out` open, and the capture taps the repeater's output. The view is
  pessimistic there, in both modes. Every traverse passes flat (return +99.7 ps),
  and hold passes (+0.2 ps at FF). A fourth attempt gave the slice's
  register-file outputs 24 ps more outside: the write outputs gained
  13.6 ps at the top, but the slice's clock tree came out with its mean
  9.2 ps later and the read inputs then missed by 11.0 ps; counted only
  after the slice's clock tree, one write output came out 22.0 ps short
  and the top's read inputs missed by 4.9 ps. Neither was taken (runs 036
  and 038, record 031).
- **Router markers**: the top's router leaves 8 markers on M4 beside
  `rf_wr_data[159]` of each slice, against the slice abstract's obstruction
  over the pin's own wire. The GDS passes sign-off's DRC and routing
  checks. Run 034 cleared them with an abstract that keeps each pin's wire
  in the pin, but the top then missed setup and hold on register-file
  reads by 11.2 and 6.1 ps, and was not taken (record 029).
- **Port budgets**: the project's script reads the request crossing
  0.8 ps over its 100 ps budget on `req_in[395]` and 0.4 ps on
  `req_in[394]`, where the bus cells drift from their pins in the crowded
  middle of the request band; the cells are already the largest SLVT of
  their kind, and sign-off passes the same crossings. Of three attempts,
  a request band of eight rows met the crossing (99.0 ps) but moved the
  slice's clock tree past its insertion budget and lost setup (run 035,
  record 029).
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
