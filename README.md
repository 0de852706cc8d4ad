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

**Status: the slice is signed off; the top is not.** The slice
(`tsr_slice`) passes the whole sign-off command, SIGNOFF PASS with 27 checks
passed, on the layout of run 021 at commit `d42c393`, with the request-bus
station that the bus plan keeps as its fallback. The top (`tsr_top`) is
routed on that slice at the same commit (run 022). Its whole sign-off run
passed lock, placement, size, structure, design, grid, equivalence,
macros, the bench, coverage, mutants, gate-level simulation, routing, DRC,
LVS, power and the RTL comparison; it failed static IR drop on VDD (2.02%
against the top's 2% share) and left the reset crossing item open as a
`tool:` row; its timing and clock checks had not finished when this was
written. A separate run of the timing checks on the same layout passed
the clocks, sdc, constrained, exceptions and electrical checks and missed
setup and hold. The slice's timing view gives its return-bus input a setup
time about 300 ps too large, so the return paths into slice 7 read -122 ps
at the top, while the project's flat timing of both netlists reads the
return traverse at +120 ps; a few top paths and 33 register-file inputs
still miss setup and hold. Every miss is listed in `signoff/pending` with
its figure and cause. The figures below come from commit `d42c393`,
recorded in `runs/021_request_station.rst`, `runs/022_top_on_station.rst`
and `runs/signoff.csv` (the slice's row).

## Targets and results

The targets are the specification's. Timing is at SS, 0.63 V, 100 C with 5%
OCV for setup, and at SS and FF for hold. Figures that rest on the abstract
SRAM model (typical timing only, no layout) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 740.7 ps (1.35 GHz) | slice +4.4 ps; top -122.2 ps on return paths read through the slice's view (see below), flat timing -43.8 ps on top paths, every strip traverse +73.6 ps or more | sign-off, runs 021 and 022; `make flat-timing` |
| Hold at SS and FF | 0 ps or more | slice +2.5 ps; top -1.0 ps at FF on 33 register-file inputs; flat +2.1 ps | sign-off, runs 021 and 022; `make flat-timing` |
| Uncertainty, setup and hold | 22 ps and 8 ps | applied in both modes at both levels | constraints |
| Request latency | at most 5 cycles | 4 on every bit from every slice | `make latency`, `make bus-depth` |
| Return latency | at most 6 cycles | 5, or 6 when a write is held | `make latency`, `make bus-depth` |
| Request-link cycles per full wave | at most 16.1 | 16.00 (8.00 at four lanes per slice) | bench run `test=workload` |
| Slice outline, frozen | 196.02 x 76.68 um | 196.02 x 76.68 um, 71.6% used with the SRAMs | sign-off, run 021 |
| Channels between slices | at most 12 um | 9.72 um | floorplan check, run 022 |
| SLVT share of cells | at most 35% | slice 21.9%, top 14.5%, flat 20.4% | `make vt-share` |
| Static IR drop per rail, 3 mW per SRAM | 3% in all, slice 1%, top 2% | slice 0.37%; slice and top 2.18% (estimate) | sign-off, run 021; `make ir-sum` |
| Cells | about 270,000 flat | 15,726 per slice synthesized, 268,730 flat placed | sign-off, run 021; `make vt-share` |
| SRAM macros | 32 | 32 (`fakeram7_64x256`) | |
| DRC and LVS | clean | clean at both levels | sign-off, runs 021 and 022 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; slice 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | sign-off |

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
| `make bus-tables SLICE_RUN=021 TOP_RUN=022` | The bus plan's tables of pin positions, wire layers and bus cells, generated from the routed slice and top of the named runs |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off command on each, and the project's own scripts |
| `make handoff` | The hand-off views of both levels from their final databases (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode) in `build/handoff/` |

## RTL freeze

The RTL is frozen as it stands at commit `0800107`, the last change to `rtl/`. The outline that 58% slice starting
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

## What is open

The open items, in `signoff/pending`, and their planned fixes:

- The slice's timing view gives each `ret_in` pin a setup time of 217 to
  235 ps, where the slice itself times the same capture at about -100 ps.
  The view changed so when the capture registers moved behind the slice's
  return repeater (run 021); a build with the capture in front of it gave
  -120 ps but missed hold on 47 return captures. The top reads its return
  paths into slice 7 up to 122 ps short from this view, while the project's
  flat timing of both netlists reads the return traverse at +120.1 ps. The
  cause in the view writer is not yet found.
- At the top, 33 register-file inputs miss hold at FF by up to 1.0 ps, and
  flat timing finds top paths in the tag allocator and packetizer 43.8 ps
  short and a register-file output 26.6 ps short. The top's repair ran
  against the return paths above, which the view makes look far worse.
- The top's static drop on VDD is 2.02% against its 2% share, at slice 7's
  supply pins where the M7 straps join the slice's M6 grid. More M7 straps
  or vias over the slices are the planned fix.
- The reset crossing check reads the core reset through the synchronizer's
  asynchronous clear into the flops that reset to 1 (a `tool:` row, seen
  again with signoff 1.6d). The core reset bench runs and `make xcheck`
  stand in.
- The router reports 16 markers at two west pins of each slice on M4,
  against the slice abstract's edge obstruction. Sign-off's own routing
  check passes.
- The project's port-budget script reads the request crossing 0.7 ps over
  its 100 ps budget on two bits; sign-off passes the same crossings.

## Documents

- [Block plan](doc/plan.rst): the specification, with units, buses, memories, floorplan, clocks and budgets.
- [Interface](doc/interface.rst): everything seen at the ports and registers.
- [Registers](doc/registers.rst), [Bus plan](doc/bus_plan.rst), [Floorplan](doc/floorplan.rst), [Flow](doc/flow.rst).
- [Design review](doc/design_review.rst), [Protocol models](doc/protocol_models.rst), [Own sign-off scripts](doc/checks.rst).
- [Integration notes](doc/integration.rst) and [Release notes](doc/release_notes.rst): what the chip needs from the block, and the changes since the RTL freeze.
- [Runs](runs/index.rst): every layout run that decided something.
