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

**Status: the slice is signed off; the top's whole sign-off had not ended at landing.** The figures below come from commit `f6b48da`
(layouts of run 031 for the slice and run 033 for the top, the top's repair and final stages at `THREADS=6`, all else at `THREADS=8`), recorded in
`runs/027_signoff.rst` and `runs/signoff.csv`. The slice (`tsr_slice`) passes the whole sign-off command, SIGNOFF PASS with 28 checks passed, on its layout of run 031 (the checkout at `f273631`).
The top (`tsr_top`) on that slice (run 033) passed every check of its whole sign-off run that had ended when this was written, setup and hold at every corner and mode, DRC, LVS, static drop, crossings, the bench, gate-level simulation, coverage, mutants and equivalence among them; its audit of clocks, SDC, constrained endpoints and exceptions was still running after an hour, and the run was started without `--record`, so the top has no SIGNOFF PASS yet. Release 1.0 is not made: it needs a passing whole run of the top. The project's own scripts pass the bus register count,
the SLVT share, the IR sum and the scan shift simulation; its flat timing
and port-budget scripts still list misses (see below), each in
`signoff/pending` with its figure and cause.

## Targets and results

The targets are the specification's. Timing is at SS, 0.63 V, 100 C with 5%
OCV for setup, and at SS and FF for hold. Figures that rest on the abstract
SRAM model (typical timing only, no layout) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 740.7 ps (1.35 GHz) | slice +2.3 ps; top +0.08 ps; flat -14.0 ps on register-file outputs (read against the reference's early arrival, see below), every strip traverse +55.1 ps or more | sign-off of runs 031 and 033; `make flat-timing` |
| Hold at SS and FF | 0 ps or more | slice +4.4 ps; top +0.42 ps; flat +1.0 ps | sign-off of runs 031 and 033; `make flat-timing` |
| Uncertainty, setup and hold | 22 ps and 8 ps | applied in both modes at both levels | constraints |
| Request latency | at most 5 cycles | 4 on every bit from every slice | `make latency`, `make bus-depth` |
| Return latency | at most 6 cycles | 5, or 6 when a write is held | `make latency`, `make bus-depth` |
| Request-link cycles per full wave | at most 16.1 | 16.00 (8.00 at four lanes per slice) | bench run `test=workload` |
| Slice outline, frozen | 196.02 x 76.68 um | 196.02 x 76.68 um (15,031 um2) | sign-off goal `die_area_um2`, run 031 |
| Die outline, frozen | 204.228 x 754.920 um | 204.228 x 754.920 um (154,176 um2) | sign-off goal `die_area_um2`, run 033 |
| Channels between slices | at most 12 um | 9.72 um | floorplan check |
| SLVT share of cells | at most 35% | slice 24.0%, top 11.4%, flat 21.5% | `make vt-share`, run 033 |
| Static IR drop per rail, 3 mW per SRAM | 3% in all, slice 1%, top 2% | slice 0.36%; top 0.92% on VDD and 1.00% on VSS; slice and top 1.57% (estimate) | sign-off; `make ir-sum` |
| Cells | about 270,000 flat | 15,726 per slice synthesized, 266,611 flat placed | sign-off, run 031; `make vt-share` |
| SRAM macros | 32 | 32 (`fakeram7_64x256`) | |
| DRC and LVS | clean | slice clean; clean | sign-off |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; slice 30 of 30 and 19 of 20, top passes, with two control mutants of the slot table's return count surviving | sign-off |
| Clock-domain crossings | every crossing synchronized or qualified | slice and top pass, both resets synchronized on assertion and release | sign-off `crossings` |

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

## What is open

The top's whole sign-off (run 027) had not ended when this was written:
its audit of clocks, SDC, constrained endpoints and exceptions runs long at
the top, and every other check had passed. Every miss below stands in
`signoff/pending` with its figure and cause.

- The flow's own timer checks an output budget against the early clock
  arrival of the budget's reference register, where sign-off takes the
  late one, so it reads every output crossing of the slice about 29.5 ps,
  and the top's register-file outputs 47 to 52 ps, worse than sign-off
  does. The flow gate's setup rows of both levels stand for that
  (run 023). The project's flat timing is timed the same way and reads
  -14.0 ps on register-file outputs of slice 6, which sign-off passes
  through the slice's view.
- Flat timing times the strip traverses on the slices' views as the top's
  sign-off does and compares them with flat timing: request, station and
  control agree within 3.5 ps, but the return traverse reads 14.7 ps lower
  on the views, past the 10 ps allowed, because the view times the first
  slice's return arc 9 ps slower at the input slew of the top's driver.
- The router leaves 8 markers at west pins of the slices on M4, against the
  slice abstract's obstruction, which covers the pin column. The GDS passes
  sign-off's DRC and routing checks.
- The project's port-budget script reads the request crossing 0.8 ps over
  its 100 ps budget on two bits, where the bus cells drift from their pins
  in the crowded middle of the request band; sign-off passes the same
  crossings.
- Two control mutants of the top's slot table survived the top's run (the
  mutant check passes with them). The run `test=slot_counts`, added after
  it (`f273631`) and carried by the sign-off run `test=registers`, kills
  the one that loads every other slot's return count. The other loads the
  count of the slot reserved as the next free one, which the take reloads
  before any use; no port-level test was found that tells it apart, and
  the bench runs showed no use of a wrong count.
- CI took 38 minutes in a fresh clone, over the 30 minutes aimed at, while
  a sign-off run shared the machine; its function checks now run beside
  the layout steps.

## Documents

- [Block plan](doc/plan.rst): the specification, with units, buses, memories, floorplan, clocks and budgets.
- [Interface](doc/interface.rst): everything seen at the ports and registers.
- [Registers](doc/registers.rst), [Bus plan](doc/bus_plan.rst), [Floorplan](doc/floorplan.rst), [Flow](doc/flow.rst).
- [Design review](doc/design_review.rst), [Protocol models](doc/protocol_models.rst), [Own sign-off scripts](doc/checks.rst).
- [Integration notes](doc/integration.rst) and [Release notes](doc/release_notes.rst): what the chip needs from the block, and the changes since the RTL freeze.
- [Runs](runs/index.rst): every layout run that decided something.
