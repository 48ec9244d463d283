# Pavlodar-PFS

Pavlodar-PFS is the page-fault replay sequencer of one shader engine of a shared-virtual-memory compute accelerator.
It takes a vector memory operation whose address translation missed, keeps its lane addresses in a 256-entry replay
buffer, asks the IOMMU once for each distinct missing page, and then resends the faulted lanes or reports a precise
abort. The block is flat in ASAP7 at 1.0 GHz, with 17 single-port 256x128 memories, six 32x46 register files and
about 80,000 standard cells.

![Routed design of run 026 from its GDS: memories, unit regions and the signal-wire density of M2 to M7, supply wiring left out](runs/final.png)

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the units, pipeline, floorplan and
derived sizes in [doc/plan.rst](doc/plan.rst), the testbench in [doc/verification.rst](doc/verification.rst), the
protocol models in [doc/models.rst](doc/models.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The RTL was frozen at commit `9d0a57a` and changed after freeze, each time with the reason from a placement or
sign-off report: at commits `0bf608f` (runs 008 and 009), `82cbf14` (runs 010 and 011), `decb40c` (run 012), and
`9fe4a12` and `0c51285`, which take every input port off the clock-gate enables (run 015's sign-off, runs 016 to
020). Run 021 placed the current RTL with the flow of commit `0c51285` and took it through the tree and global
routing with the supply grid of run 015. Run 022 placed it with the new supply grid, and run 023 (commit `a61ca80`,
the same RTL and flow) routes it in detail: 37 router violations after 21 passes, with -174.7 ps of setup and -71.3 ps of hold at SS
on the platform's extraction. Run 024 adds the repair stage on the routed database (`make repair`): its timing repair
takes setup from -174.7 to +10.4 ps on the resizer's parasitics, and its detailed route of the changed nets is the
step still to finish. Run 015 (RTL `c06fdc7`) is the latest finished route and the latest sign-off.
Run 025 rebuilt every stage on a new machine (the same figures as run 021 to the tree), added a repair on
global-route parasitics and derated M2 and M3 more: the global route then fails 22 endpoints (TNS -1.2 ns against
-26.9 ns before the repair) but its worst, -216.9 ps, is one memory read net that the router ran 194 um along M2
below the memory row; with M2 closed in the die-edge strips a trial route reads -84.9 ps, and the flow now does
that. Run 025b's detailed route (commit `0c67aab`'s flow) ends with 1 router violation after 21 passes in 237.8 minutes
(run 023: 37 in 268.9), and -144.3 ps of setup (TNS -2.9 ns against -46.9) and -62.8 ps of hold at FF after
extraction; the repair stage has not run on it.
Run 026 (commits `ec252ff` to `5dba834`) runs the repair stage on run 025b's route, then the final stage and the
sign-off command on its final database ([runs/026_route_repair_and_final.rst](runs/026_route_repair_and_final.rst)):
LVS, DRC, routing, static drop and hold pass; setup (-214.7 ps at SS, 423 endpoints), electrical (114 slew pins)
and clocks (port skew 78.2 ps, clock slew 252.5 ps at TT) stay open. The stages before the repair were taken from
run 025b by hand (`make -o`), so these are not figures of record from a clean checkout.
Run 027 places the late change on run 026's final database and stops its detailed route after three passes
(92,811 violations), writes run 026's hand-off views with an early timing model at each corner, and runs the
sign-off command with `--release` on both levels
([runs/027_eco_route_views_release.rst](runs/027_eco_route_views_release.rst)).
Run 028 cuts the late change's edit at the page table's fresh-slot outputs (366 edited pins and 2,574 new cells
against 735 and 5,242, the cut proved for the 369 registers that keep their logic) and starts its route again; the
machine was shut down in the first detailed-route pass, and the build results of runs 025b to 028 were lost with it
([runs/028_eco_cut.rst](runs/028_eco_cut.rst)).
Run 029 rebuilds every stage to global routing on a new machine (the same figures as runs 021 and 025 to the tree;
-77.5 ps of setup at SS after the global-route stage's repair) and finds the cause of the clock-slew miss after the
tree: clock gates whose registers lie far apart get leaves of 60 to 160 um, and 370 register clock pins read over
60 ps at TT. The tree stage now splits those leaves: none over 43.6 ps after the tree, setup -26.2 ps at global
route, but port skew 51.3 ps after the tree and more hold misses at global route
([runs/029_clock_leaves.rst](runs/029_clock_leaves.rst)).
Bench, coverage and mutant figures are for the current RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | sign-off's slack check on run 026's final database: -214.7 ps at SS, 423 of 34,791 endpoints (12.27 ns), input paths through hold cells of the repair stage; estimate where a path touches a memory; run 025b's route before repair -144.3 ps (the flow's extraction) | 026; 025 |
| check-point rate | cycles x lanes at most 32 | 32 x 1 = 32 | bench on `0c51285` |
| replay rate | one operation in 2 cycles | 2 | bench on `0c51285` |
| page response to first replay beat | at most 10 cycles | 9 | bench on `0c51285` |
| size | about 50,000 cells, at most 100,000 | 83,303 synthesised, 88,864 placed, 96,493 after the tree | 021 |
| lookup lanes | 1, 2 or 4, nearest to 50,000 cells | 1 | 001 |
| SLVT share | at most 28% of cells | 0.8% placed, 1.0% after the tree | 021 |
| starting utilization | 54%, outline fixed at RTL freeze | 54.0% at freeze; 56.6% for the current RTL in the fixed outline, with the selects at the read and beat registers as its reason | 007; 021 |
| outline | rectangle, 2:1, long edge north | die 358.83 x 181.71 um, core 354.51 x 177.39 um | 007 |
| scan chains, flush | under 800 flip-flops each, no bit lost | 23 of 693 on `clk`, 88 on `aclk`; all 24 flush on run 015's final database | 015 |
| clock arrival at port registers | within 50 ps of the mean | after the tree 44.7 ps at SS, 32.6 at TT, 26.7 at FF (placement parasitics); with the tree stage's leaf split 51.3 ps at SS and 37.8 at TT after the tree; sign-off on run 026's final database 78.2 ps at SS | 021; 029; 026 |
| clock slew at register clock pins | at most 60 ps at TT | sign-off on run 026's final database 252.5 ps at 844 of 16,012 pins; after the tree with the leaf split, on placement parasitics, 43.6 ps (370 pins over 60 ps without it) | 026; 029 |
| hold, both corners | no violation | sign-off's slack check on run 026: hold passes at every corner in both modes (+4.0 ps); 5,949 hold cells (4,631 from the tree, 1,269 and 49 delay cells from the repair stage) | 026 |
| line and branch coverage | at least 90% | 100%, 99.8% | coverage on `0c51285` (CI) |
| mutants, all and control | at least 26 of 30 and 14 of 20 | 26 of 30 (one more proved equivalent), 19 of 20; survivors listed in the verification plan | mutants on `0c51285` (CI) |
| protocol models | pass | the message model (with and without the late change's re-request) and the pipeline model's three configurations pass | `make model` on `a68cc1d` |
| four-state reset | no control output unknown after reset | none on the RTL (34 controls, 621 cycles); none on run 015's final netlist | `9fe4a12`; 015 |
| static IR drop | at most 3% per rail | sign-off's ir check on run 026's final database passes every item | 026 |
| global route overflow | none | run 025b: 49 after ten iterations of the route after the repair (1,937,392 um of wire; 34 in the route before the repair), with -216.9 ps of setup and -52.3 ps of hold at SS on global-route parasitics; run 021: 0 (1,863,800 um), -92.8 ps and -57.3 ps | 025; 021 |
| routing, DRC, LVS | clean | sign-off on run 026: routing, DRC and LVS pass every item; the repair stage's route of 2,843 changed nets ended with 0 router violations in 8 passes, run 025b's route with 1 after 21 passes (237.8 minutes at 8 threads) | 026; 025 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on run 026's final database (started by hand, not from a clean checkout): 21 checks passed; slack, clocks and electrical open; routing, ir, drc and lvs failed only on stale pending rows (removed), record on run 015's recorded figures | 026 |
| late change as an ECO | signed off at the same limits | patched RTL: bench 16 of 16, coverage 100% and 99.8%, mutants 28 of 30 and 19 of 20, rate 2 and latency 9; on run 026's final database the edit cut at the page table's fresh-slot outputs (2,736 changed flops, 114 new; 366 pins, 2,574 new cells; 369 registers keep their logic, proved) leaves 21,667 global-route overflow (run 027 without the cut: 40,454, and its detailed route stopped after three passes at 92,811 violations); no `pfs_eco` layout is signed off | `a68cc1d`; 027; 028 |

Run records are in [runs/](runs/runs.rst).

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only SIGNOFF PASS is signed off), OpenROAD
with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, KLayout with its Python module in
`$PYTHON_EXE`, Python 3, and rumur for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, coverage and mutants of the sign-off command beside the flow to placement without its last setup repair (`PLACE_REPAIR=0`), then the floorplan check (and its failure on five damaged copies), the SLVT share and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/pfs/`; a stage reruns when the content of its inputs changes; `PLACE_REPAIR=0` leaves out placement's last setup repair |
| `make model` | the Murphi models: the message model with and without the late change's re-request, the pipeline model in three configurations (outside CI, about 12 minutes at 4 threads) |
| `make reset-xcheck`, `make scan-flush` | the four-state reset check (RTL, or `NETLIST=`) and the shift through every chain of a placed database |
| `make cts`, `make grt`, `make route`, `make repair`, `make final` | clock tree (with clock leaves wider than 50 um split into groups of at most 40 um, except nets that clock a clock gate), global routing (with slew, capacitance and setup repaired on its parasitics, then routed again), detailed routing, timing repair on the routed database (setup in functional mode by threshold-voltage swaps judged on the route's extraction, then sizing and pin swaps if still needed; hold in both modes, with delay cells where the resizer leaves a miss; only the changed nets routed again), and fill with the GDS, the final netlist and its SPEF; each stage saves its database, `THREADS` (default 4, the same for every stage of a build) sets their thread count, and `ROUTE_PASSES` (default 21) the detailed router's passes |
| `make views` | hand-off views of the final database: abstract LEF, a timing model for each of SS, TT and FF with its early model (earliest clock to output, for `read_liberty -min`), each corner written in a session of its own, GDS, netlist, SPEF and the SDCs, in `build/pfs/views/` |
| `make signoff` | every stage to GDS, then `signoff run signoff/pfs.toml` in both modes at every corner, then the project's own checks on the final database (`scripts/own_checks.sh`: scan flush, four-state reset on the final netlist, SLVT share, floorplan and scan targets, clock arrival on extracted parasitics); `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv` |
| `make check-views` | the hand-off views against the final netlist and SPEF, one corner a session (`scripts/check_views`); `make check-views-damaged` runs the check on a damaged copy of the views and passes only if the check fails |
| `make eco-src`, `make eco-function` | the frozen RTL and bench with the patches of `eco/` in `build/pfs_eco/src`, and the sign-off command's lock, design, bench, coverage and mutants on that copy (`signoff/pfs_eco.toml`) |
| `make eco-synth`, `make eco-cones`, `make eco-route`, `make eco-repair`, `make eco-final`, `make eco-frozen`, `make eco-signoff` | the physical ECO on the frozen final database (`ECO_START`, default `build/pfs/6_final.odb`) in `build/pfs_eco/`: the patched RTL through `flow/synth.tcl`, the flops whose next state changes and the cells that drive them, proved against the start database's nets, with the patched netlist cut at the wires of `eco/cuts` where a register's change comes through them alone, the cut proved for each such register (`eco/eco_cones.py`; `make eco-cones-damaged` passes only if the proof refuses a damaged cut), the edits placed with every start cell locked and their nets routed (`eco/eco.tcl`), the flow's repair stage (left out with `ECO_REPAIR=0`), fill and GDS by `flow/final.tcl`, the `[frozen]` except list written from the start and ECO netlists (`scripts/frozen_except.py`), and `signoff run signoff/pfs_eco.toml` |
| `make power-sources` | rewrites the drop analysis's feed points in `signoff/pfs.toml` and `signoff/pfs_eco.toml`, one on each M9 strap under each micro-bump of the 40 um grid |

`build/` may be a link to a folder elsewhere; nothing in it is committed.

## Status

The design is not signed off. The figures below name their runs. Runs 026 and 027 used the flow of commit
`494202b` with the view and ECO-stage changes of commit `1e088ef`, and run 028 the ECO scripts of commit `c7bb6b8`;
their build results were lost with the machine after run 028, so the figures stand in their run records only.
Run 029 used commit `9b92824` for its rebuild, the tree stage of commit `0dd4d4e` for its trials, and commit
`7b86855` for the tree and global route that the next route starts from. No figure comes from one `make signoff`
from a clean checkout: a route takes about 5.2 hours and the repair stage 2.7 hours, so the stages were run one by one, and run
026's stages before the repair were taken from run 025b by hand (`make -o`).

Closed:
- specification, plan, review table, reference model, Murphi models, full RTL at `LOOKUP_LANES` = 1, testbench
  with twelve runs that carry fourteen cases, constraints for `func` and `shift`, the flow to GDS with scan chains,
  CI with coverage and mutants.
- no input port reaches a clock-gate enable (commits `9fe4a12` and `0c51285`); port buffers stand at their pins,
  and the scan pins have port buffers (runs 016 to 021).
- the two port-visible changes that no run told apart are caught by the `replay_holds` and `full_joins` cases.
- on run 026's final database (sign-off, normal and `--release`): LVS, DRC, routing, static drop, hold and output
  setup at every corner in both modes, function (bench, coverage, mutants, gate-level simulation, equivalence) and
  every structural check pass ([runs/026_route_repair_and_final.rst](runs/026_route_repair_and_final.rst)).
- the project's own checks on run 026's final database: floorplan and scan targets, SLVT share (1.9%), four-state
  reset on the final netlist and scan flush of all 24 chains pass; clock arrival is open (below).
- hand-off views of run 026's final database (`make views`), with an early timing model at each corner for hold at
  the top, and their check (`make check-views`, and `make check-views-damaged`, on which it must fail):
  every view present, 172 sampled arcs at each corner within 0.00 ps of the block's own timing, latest and
  earliest ([runs/027_eco_route_views_release.rst](runs/027_eco_route_views_release.rst)).
- the late change specified, modelled, patched in `eco/` and passing bench, coverage and mutants on the patched
  RTL, with its review; integration notes ([doc/integration.rst](doc/integration.rst)).

Open, each in [signoff/pending](signoff/pending) with its figure and cause:
- setup at SS: -214.7 ps, 423 of 34,791 endpoints (run 026), from hold cells that the repair stage put on long
  input nets while it timed them on placement estimates. The repair stage now times hold repair's nets on global
  routes with a 40 ps setup margin; that form has not run.
- electrical: slew over 320 ps at 114 pins at SS, at the inputs of the repair stage's delay cells, and one output
  at 24.4 fF (limit 23.04) (run 026).
- clocks: port skew 78.2 ps at SS (limit 50), at a scan input that took delay cells; clock slew 252.5 ps at TT
  (limit 60) at 844 of 16,012 clock pins, from the tree's wires and drives (run 026). The own clock-arrival check
  reads the same 78.2 ps. The tree stage now splits clock gates' wide leaves (run 029): no register clock pin
  over 43.6 ps after the tree, port skew 51.3 ps at SS after the tree, more hold misses at global route; no route
  has run on it.
- the late change on the layout: run 027's ECO route on run 026's final database was stopped after three
  detailed-route passes (132,159, then 98,249, then 92,811 violations; 3.8 hours). The edit touched 8,539 nets (735
  pins of 18 register groups, 5,242 new cells), and its global route left 40,454 overflow where the unchanged wires
  fill the gcells. Run 028 cuts the edit to 5,321 nets (366 pins, 2,574 new cells) and 21,667 overflow; its route
  was lost in the first pass with the machine. So `pfs_eco` has no layout, no layout sign-off and no views; its
  `--release` run is recorded in run 027.
- the repair stage's second slew and capacitance repair after its delay cells (for the electrical misses) has not
  run to its end.
- the figures of record from one `make signoff` with `SIGNOFF_ARGS=--record` (both levels) from a clean checkout.
- release 1.0 (below).

## Releases

| Version | Commit | `pfs` (`signoff run --release`) | `pfs_eco` (`signoff run --release`) | Open |
|---|---|---|---|---|
| 1.0 | not made | SIGNOFF FAIL, 25 passed; failed: slack, clocks, electrical, record (run 026's final database, run 027) | SIGNOFF FAIL, 6 passed (lock, design, size, bench, coverage, mutants); every layout check stops on the missing ECO database (run 027) | setup, electrical and clocks at `pfs`; the ECO's layout; the figures of record |

Release 1.0 is to be the commit of one `make signoff` from a clean checkout. No such run exists, so no version is
released or tagged.
