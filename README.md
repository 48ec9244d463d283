# Pavlodar-PFS

Pavlodar-PFS is the page-fault replay sequencer of one shader engine of a shared-virtual-memory compute accelerator.
It takes a vector memory operation whose address translation missed, keeps its lane addresses in a 256-entry replay
buffer, asks the IOMMU once for each distinct missing page, and then resends the faulted lanes or reports a precise
abort. The block is flat in ASAP7 at 1.0 GHz, with 17 single-port 256x128 memories, six 32x46 register files and
about 80,000 standard cells.

![Routed design of run 031 from its GDS: memories, unit regions and the signal-wire density of M2 to M7, supply wiring left out](runs/final.png)

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the units, pipeline, floorplan and
derived sizes in [doc/plan.rst](doc/plan.rst), the testbench in [doc/verification.rst](doc/verification.rst), the
protocol models in [doc/models.rst](doc/models.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The RTL was frozen at commit `9d0a57a` and has changed since, each time for a reason from a report or a failing
run, as the run records say ([runs/](runs/runs.rst)). The last changes (commits `ce0f08c` to `c3fe501`) give each
page-table slot a second reference bank, so that operations of 32 new pages keep the check-point rate of 32 cycles
at L = 1 (46 before), and hold the design's assertions off until the reset has passed its synchroniser. Run 030
takes this RTL through synthesis, placement, the tree and global routing
([runs/030_second_bank.rst](runs/030_second_bank.rst)), and run 031 routes that database, finishes it without the
repair stage and signs it off ([runs/031_second_bank_route_signoff.rst](runs/031_second_bank_route_signoff.rst)).
Layout figures below are run 031's unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | sign-off: -182.6 ps at SS, 593 of 35,756 endpoints (26.91 ns in all), worst `u_page_extractor.write_valid_reg` to memory 0's write data; -1.4 ps at TT (5 endpoints); output setup -12.5 ps at SS (`page_req_valid`); the repair stage did not run; estimate where a path touches a memory | 031 |
| check-point rate | cycles x lanes at most 32 | 32 x 1 = 32: every checked set at 32.00 cycles an operation, the sustained stream at 32, 28, 24, 20, 16 and 8 new pages and the alternating order with 15 and 16 new pages (46 at 32 pages on `0c51285`) | bench on `c3fe501` |
| replay rate | one operation in 2 cycles | 2 | bench on `c3fe501` |
| page response to first replay beat | at most 10 cycles | 9 | bench on `c3fe501` |
| size | about 50,000 cells, at most 100,000 | 83,903 synthesised, 88,247 placed, 97,243 after the tree, 101,668 at global routing; 97,917 standard cells in the final database without fillers and taps counted by the SLVT check | 030; 031 |
| lookup lanes | 1, 2 or 4, nearest to 50,000 cells | 1 | 001 |
| SLVT share | at most 28% of cells | 2.2% (2,141 of 97,917) in the final database | 031 |
| starting utilization | 54%, outline fixed at RTL freeze | 54.0% at freeze; the outline has stayed fixed since, and the current RTL's placement fills 61% of it (38,475 um2 with the memories) | 007; 030 |
| outline | rectangle, 2:1, long edge north | die 358.83 x 181.71 um, core 354.51 x 177.39 um | 007 |
| scan chains, flush | under 800 flip-flops each, no bit lost | 23 of 712 or 713 on `clk`, 88 on `aclk` (16,478 flops); all 24 flush on the final database | 031 |
| clock arrival at port registers | within 50 ps of the mean | sign-off: `clk` port registers up to 96.3 ps from the mean at SS (355 of 7,436 over), 96.8 at TT, 96.2 at FF; the own check on the final database reads the same | 031 |
| clock slew at register clock pins | at most 60 ps at TT | sign-off: 95.7 ps at 4 of 16,480 pins (lane-slice hold registers); run 026 before the leaf split: 252.5 ps at 844 pins | 031; 026 |
| hold, both corners | no violation | sign-off, both modes: -90.0 ps at SS (100 endpoints), -102.2 ps at TT (215), -118.8 ps at FF (552, 7.65 ns in all); the repair stage, which repairs hold on routed parasitics, did not run | 031 |
| line and branch coverage | at least 90% | 100%, 98.3% | coverage on `c3fe501` |
| mutants, all and control | at least 26 of 30 and 14 of 20 | 25 of 30 (one more proved equivalent), open: the five survivors cannot change an output at L = 1 (verification plan); 17 of 20 | mutants on `c3fe501` |
| protocol models | pass | the message model with and without the late change's re-request, and the pipeline model in two of its three configurations, pass with the second bank; the single-lane configuration misses one cover, and the pipeline model follows the retire terms of commit `ce0f08c`, not the current register form | `make model` on `f7c0caa` |
| four-state reset | no control output unknown after reset | none on the RTL and none on the final netlist (34 controls, 621 cycles) | `c3fe501`; 031 |
| static IR drop | at most 3% per rail | sign-off's ir check passes every item; estimate, since the memories' power is the specification's figure | 031 |
| global route overflow | none | 141 places after the global-route stage's second route (78 in its first); run 029 (RTL `0c51285`, leaf split): 114 overflow in 9 places | 030; 029 |
| routing, DRC, LVS | clean | sign-off: routing fails on 8 shorts and 81 rule markers, LVS on 6 shorts, DRC on 9 markers in three rules (137 of 684 windows), all from the 90 violations that the detailed router left after 21 passes, at x 129 to 209 um, y 56 to 100 um; run 026 (RTL `0c51285`) passed all three | 031; 026 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL pfs (not signed off): 21 passed; failed: routing, drc, lvs, slack; open: mutants, clocks, electrical (run 031, the route without the repair stage, started stage by stage, not from a clean checkout) | 031 |
| late change as an ECO | signed off at the same limits | patch on the current RTL: bench 12 runs pass, coverage 100% and 98.3%, mutants 27 of 30 and 17 of 20, rate 32, replay 2, latency 9 (the CI run of commit `88730d5`: the patch of `7cea85e` on the RTL of `c3fe501`); no ECO has started from run 031's database, and the runs on run 026's (028: 21,667 global-route overflow with the cut edit) did not finish; no `pfs_eco` layout is signed off | CI on `88730d5`; 028 |

Run records are in [runs/](runs/runs.rst).

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only SIGNOFF PASS is signed off), OpenROAD
with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, KLayout with its Python module in
`$PYTHON_EXE`, Python 3, and rumur for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, coverage and mutants of the sign-off command at both levels (`pfs`, and `pfs_eco` on the copy that `make eco-src` patches), the late change's synthesis and `signoff run --early` on its netlist, beside the flow to placement without its last setup repair (`PLACE_REPAIR=0`), then the floorplan check (and its failure on five damaged copies), the SLVT share, the ECO except-list cases and `signoff run --early` on the placed database; a sign-off run that could not start one of its simulations (Text file busy) is repeated once |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/pfs/`; a stage reruns when the content of its inputs changes; `PLACE_REPAIR=0` leaves out placement's last setup repair |
| `make model` | the Murphi models: the message model with and without the late change's re-request, the pipeline model in three configurations (outside CI; the three pipeline configurations took 36 minutes with `MODEL_THREADS=2`) |
| `make reset-xcheck`, `make scan-flush` | the four-state reset check (RTL, or `NETLIST=`) and the shift through every chain of a placed database |
| `make cts`, `make grt`, `make route`, `make repair`, `make final` | clock tree (with clock leaves wider than 50 um split into groups of at most 40 um, except nets that clock a clock gate), global routing (with slew, capacitance and setup repaired on its parasitics, then routed again), detailed routing, timing repair on the routed database (setup in functional mode by threshold-voltage swaps judged on the route's extraction, then sizing and pin swaps if still needed; hold in both modes, with delay cells where the resizer leaves a miss; only the changed nets routed again), and fill with the GDS, the final netlist and its SPEF; each stage saves its database, `THREADS` (default 4, the same for every stage of a build) sets their thread count, `ROUTE_PASSES` (default 21) the detailed router's passes, and `REPAIR=0` leaves the repair stage out, so that the final stage takes the routed database as it is |
| `make views` | hand-off views of the final database: abstract LEF, a timing model for each of SS, TT and FF with its early model (earliest clock to output, for `read_liberty -min`), each corner written in a session of its own, GDS, netlist, SPEF and the SDCs, in `build/pfs/views/` |
| `make signoff` | every stage to GDS, then `signoff run signoff/pfs.toml` in both modes at every corner, then the project's own checks on the final database (`scripts/own_checks.sh`: scan flush, four-state reset on the final netlist, SLVT share, floorplan and scan targets, clock arrival on extracted parasitics); `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv` |
| `make check-views` | the hand-off views against the final netlist and SPEF, one corner a session (`scripts/check_views`); `make check-views-damaged` runs the check on a damaged copy of the views and passes only if the check fails |
| `make eco-src`, `make eco-function` | the frozen RTL and bench with the patches of `eco/` in `build/pfs_eco/src`, and the sign-off command's lock, design, bench, coverage and mutants on that copy (`signoff/pfs_eco.toml`) |
| `make eco-synth`, `make eco-cones`, `make eco-route`, `make eco-repair`, `make eco-final`, `make eco-frozen`, `make eco-signoff` | the physical ECO on the frozen final database (`ECO_START`, default `build/pfs/6_final.odb`) in `build/pfs_eco/`: the patched RTL through `flow/synth.tcl`, the flops whose next state changes and the cells that drive them, proved against the start database's nets, with the patched netlist cut at the wires of `eco/cuts` where a register's change comes through them alone, the cut proved for each such register (`eco/eco_cones.py`; `make eco-cones-damaged` passes only if the proof refuses a damaged cut), the edits placed with every start cell locked and their nets routed (`eco/eco.tcl`), the flow's repair stage (left out with `ECO_REPAIR=0`), fill and GDS by `flow/final.tcl`, the `[frozen]` except list written from the start and ECO netlists (`scripts/frozen_except.py`), and `signoff run signoff/pfs_eco.toml` |
| `make power-sources` | rewrites the drop analysis's feed points in `signoff/pfs.toml` and `signoff/pfs_eco.toml`, one on each M9 strap under each micro-bump of the 40 um grid |

`build/` may be a link to a folder elsewhere; nothing in it is committed.

## Status

The design is not signed off. The figures name their runs: the RTL and bench figures come from commit `c3fe501`,
the late change's from its patch at commit `7cea85e`, run 030's from commit `c3fe501`'s RTL with the flow of commit
`7b86855`, and run 031's from run 030's global-route database, routed, finished and signed off with the flow of
this commit, which adds only the make option `REPAIR=0` to that flow. Run 031 left the repair stage out, so its
sign-off judges the route as it came out; it was started stage by stage with `-o` on the databases before it, at 12
threads from the route on, so it is no figure of record from a clean checkout. `runs/signoff.csv` holds its
recorded figures. In one session here a route takes 3.3 hours at 12 threads, the repair stage about 2.7 more and
sign-off about 67 minutes at `-j 12`.

Closed:
- specification, plan, review table, reference model, full RTL at `LOOKUP_LANES` = 1, testbench with twelve runs
  that carry sixteen cases, constraints for `func` and `shift`, the flow to GDS with scan chains, CI with coverage
  and mutants at both levels.
- the check-point rate at 32/L new pages: 32 cycles an operation at L = 1 for every checked set, 32 new pages
  included (the page table's second reference bank, commits `ce0f08c` to `77e750c`), and with an answered slot
  taken again while its operation waits, checked by the `sustained` case.
- assertions on unset state: the page extractor's `a_pick_one_hot` reads only the present buffer, and every
  assertion is held off until the reset has passed its synchroniser; the `power_up` runs start from all ones and
  from a random state, and 60 random starts pass (commit `a97f1e6`).
- the late change's patch on the current RTL, its bench, coverage and mutants (`pfs_eco`), checked in CI.
- the Murphi models: the pipeline model follows the page table's register form of the retire, and its three
  configurations pass with every cover hit, the single-lane one included, and the liveness proofs run
  ([doc/models.rst](doc/models.rst), run of commit `5291f4b`).
- no input port reaches a clock-gate enable; port buffers stand at their pins, and the scan pins have port buffers.
- a layout of the current RTL (run 031, [runs/031_second_bank_route_signoff.rst](runs/031_second_bank_route_signoff.rst)):
  routed, finished, its hand-off views written and checked (`make views`, `make check-views`), and run through
  sign-off at `pfs`, where function, structure, equivalence, gate-level simulation, crossings, power, static drop,
  the grid, exceptions and constraints pass (its misses are open, below); the project's own scan-flush (24 chains), four-state reset on the
  final netlist, SLVT (2.2%) and floorplan checks pass. The integration notes ([doc/integration.rst](doc/integration.rst))
  give run 031's views, arcs and clock figures.

Open, each in [signoff/pending](signoff/pending) with its figure and cause where sign-off judges it:
- run 031's sign-off: SIGNOFF FAIL pfs (not signed off): 21 passed; failed: routing, drc, lvs, slack; open: mutants, clocks, electrical. Setup at SS -182.6 ps (593 endpoints) and output setup -12.5 ps at
  `page_req_valid`; hold at every corner (-118.8 ps at FF, 552 endpoints) and slew over 320 ps at 306 pins at SS,
  both left to the repair stage, which did not run; port skew 96.3 ps at SS (limit 50) and clock slew 95.7 ps at
  4 pins at TT (limit 60); LVS finds 6 shorts, the routing check 8 shorts and 81 rule markers and DRC 9 markers in three rules,
  from the 90 violations that the detailed router left, most of them above the south row between the header memory and memory 8. The run record
  names the placement's causes: lane-slice registers of the replay engine in that channel, far from their memories
  and ports, and the core reset's long tree into the page-request load select.
- mutants over all modules: 25 of 30 (bar 26); the five survivors cannot change an output at L = 1, as the
  verification plan explains.
- the late change on the layout: runs 027 and 028 on run 026's final database (the RTL before the second bank) did
  not finish (21,667 global-route overflow with the cut edit), and no ECO has started from run 031's database, so
  `pfs_eco` has no layout, no layout sign-off and no views; its sign-off was not run in this state. The physical
  ECO scripts (`eco/eco.tcl`, `eco/eco_cones.py`, `eco/cuts`) last ran at commit `c7bb6b8` (run 028); they are not
  part of the build of `pfs` or of CI.
- the figures of record from one `make signoff` with `SIGNOFF_ARGS=--record` (both levels) from a clean checkout.
- release 1.0 (below).

## Releases

| Version | Commit | `pfs` (`signoff run --release`) | `pfs_eco` (`signoff run --release`) | Open |
|---|---|---|---|---|
| 1.0 | not made | SIGNOFF FAIL, 25 passed; failed: slack, clocks, electrical, record (run 026's final database, run 027) | SIGNOFF FAIL, 6 passed (lock, design, size, bench, coverage, mutants); every layout check stops on the missing ECO database (run 027) | setup, electrical and clocks at `pfs`; the ECO's layout; the figures of record |

Release 1.0 is to be the commit of one `make signoff` from a clean checkout. No such run exists, so no version is
released or tagged.
