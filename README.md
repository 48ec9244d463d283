# Pavlodar-PFS

Pavlodar-PFS is the page-fault replay sequencer of one shader engine of a shared-virtual-memory compute accelerator.
It takes a vector memory operation whose address translation missed, keeps its lane addresses in a 256-entry replay
buffer, asks the IOMMU once for each distinct missing page, and then resends the faulted lanes or reports a precise
abort. The block is flat in ASAP7 at 1.0 GHz, with 17 single-port 256x128 memories, six 32x46 register files and
about 80,000 standard cells.

![Routed design of run 034 from its GDS: memories, unit regions and the signal-wire density of M2 to M7, supply wiring left out](runs/final.png)

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the units, pipeline, floorplan and
derived sizes in [doc/plan.rst](doc/plan.rst), the testbench in [doc/verification.rst](doc/verification.rst), the
protocol models in [doc/models.rst](doc/models.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The RTL was frozen at commit `9d0a57a` and has changed since, each time for a reason from a report or a failing
run, as the run records say ([runs/](runs/runs.rst)). The last changes (commits `ce0f08c` to `c3fe501`) give each
page-table slot a second reference bank, so that operations of 32 new pages keep the check-point rate of 32 cycles
at L = 1 (46 before), and hold the design's assertions off until the reset has passed its synchroniser. Run 030
took this RTL through global routing ([runs/030_second_bank.rst](runs/030_second_bank.rst)) and run 031 routed and
signed it off ([runs/031_second_bank_route_signoff.rst](runs/031_second_bank_route_signoff.rst)). Run 032 lays it
out again from the floorplan with a keep-out over the central channel and hold repair at global routing, routes and
finishes it without the repair stage, and signs it off
([runs/032_channel_keepout_route_signoff.rst](runs/032_channel_keepout_route_signoff.rst)). Run 034 lays it out
from placement with the register files clear of the memories' pin channels, `BUFx4` input port buffers and hold
repair with `scan_en` held in each mode, routes it, finishes it on the routed database after the repair stage
crashed, and signs it off ([runs/034_mode_hold_repair.rst](runs/034_mode_hold_repair.rst)). Layout figures below
are run 034's unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | sign-off: -196.8 ps at SS, 1,693 of 35,754 endpoints (73.31 ns in all), worst `fault_in_data[590]` to `buffer_lanes_reg[1358]`; 51.44 ns of the total at 801 memory write-data pins behind the replay buffer's skid row decode; -0.6 ps at TT (1 endpoint); the repair stage crashed and did not change the route; estimate where a path touches a memory | 034 |
| check-point rate | cycles x lanes at most 32 | 32 x 1 = 32: every checked set at 32.00 cycles an operation, the sustained stream at 32, 28, 24, 20, 16 and 8 new pages and the alternating order with 15 and 16 new pages (46 at 32 pages on `0c51285`) | bench on `c3fe501` |
| replay rate | one operation in 2 cycles | 2 | bench on `c3fe501` |
| page response to first replay beat | at most 10 cycles | 9 | bench on `c3fe501` |
| size | about 50,000 cells, at most 100,000 | 83,903 synthesised, 87,335 placed, 95,604 after the tree, 101,965 at global routing; 98,214 standard cells in the final database without fillers and taps counted by the SLVT check | 034 |
| lookup lanes | 1, 2 or 4, nearest to 50,000 cells | 1 | 001 |
| SLVT share | at most 28% of cells | 1.7% (1,671 of 98,214) in the final database | 034 |
| starting utilization | 54%, outline fixed at RTL freeze | 54.0% at freeze; the outline has stayed fixed since, and the current RTL's placement fills 61% of it (38,360 um2 with the memories) | 007; 034 |
| outline | rectangle, 2:1, long edge north | die 358.83 x 181.71 um, core 354.51 x 177.39 um | 007 |
| scan chains, flush | under 800 flip-flops each, no bit lost | 23 of 712 or 713 on `clk`, 88 on `aclk` (16,478 flops); all 24 flush on the final database | 034 |
| clock arrival at port registers | within 50 ps of the mean | sign-off: `clk` port registers up to 184.2 ps from the mean at SS (1,333 of 7,434 over), 159.8 at TT, 145.3 at FF, worst the fault intake's buffer flops behind their slice clock gates; 72.4 ps at SS on the tree stage's placement estimates; the own check on the final database reads the same | 034 |
| clock slew at register clock pins | at most 60 ps at TT | sign-off: 81.3 ps at 4 of 16,480 pins (worst `buffer_lanes_reg[1471]`); run 032: 132.8 ps at 5 pins | 034; 032 |
| hold, both corners | no violation | sign-off, both modes: -7.4 ps at SS (6 endpoints), -31.3 ps at TT (42), -55.6 ps at FF (99, 1.51 ns in all), after the tree's and the global-route stage's hold repairs with `scan_en` held in each mode; the repair stage crashed in its hold repair (signal 11 in the resizer) | 034 |
| line and branch coverage | at least 90% | 100%, 98.3% | coverage on `c3fe501` |
| mutants, all and control | at least 26 of 30 and 14 of 20 | 25 of 30 (one more proved equivalent), open: the five survivors cannot change an output at L = 1 (verification plan); 17 of 20 | mutants on `c3fe501` |
| protocol models | pass | the message model with and without the late change's re-request (`make model` on `f7c0caa`, unchanged since), and the pipeline model in its three configurations in the page table's register form, every cover hit and the liveness proofs run | `f7c0caa`; `5291f4b` |
| four-state reset | no control output unknown after reset | none on the RTL and none on the final netlist (34 controls, 621 cycles) | `c3fe501`; 034 |
| static IR drop | at most 3% per rail | sign-off's ir check passes every item; estimate, since the memories' power is the specification's figure | 034 |
| global route overflow | none | 32 places after the global-route stage's second route (26 in its first); run 032: 93, 60 of them over register files 0 and 1 | 034; 032 |
| routing, DRC, LVS | clean | sign-off: routing open on 16 shorts and 28 rule markers, LVS on 2 shorts, DRC on 29 markers (24 `M5.AUX.3`, on 137 of 684 windows), all at x 122 to 128 um, y 90 to 102 um over register file 0, from the 28 violations that the detailed router left after 21 passes (60 in run 032, over register files 0 and 1); run 026 (RTL `0c51285`) passed all three | 034; 032; 026 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN pfs (not signed off): 21 passed; open: mutants, routing, drc, lvs, slack, clocks, electrical (run 034, the route finished without the repair stage) | 034 |
| late change as an ECO | signed off at the same limits | patch on the current RTL: bench 12 runs pass, coverage 100% and 98.3%, mutants 27 of 30 and 17 of 20, rate 32, replay 2, latency 9 (the CI run of commit `88730d5`); `signoff run signoff/pfs_eco.toml` on commit `5842833`: SIGNOFF FAIL pfs_eco, 6 passed (lock, design, size, bench, coverage, mutants), every layout check stopping on the missing ECO database; no ECO has started from run 032's or run 034's database | CI on `88730d5`; `5842833` |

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
the late change's from its patch at commit `7cea85e`, and run 034's from commit `c3fe501`'s RTL with the flow of
commit `cdd730d`, every stage from placement rebuilt in one build (synthesis and floorplan taken from run 033's
build of the same inputs, their stamps matching), the repair stage crashed, and the final stage run on the routed
database (`make signoff-pfs REPAIR=0 THREADS=12 SIGNOFF_ARGS=--record`). `runs/signoff.csv` holds its recorded
figures. It is no figure of record from a clean checkout. In one session here the stages to global routing take
about 40 minutes, the route 1.5 hours at 12 threads, the repair stage about 2.7 hours (run 026, 8 threads), and
sign-off with the own checks about 70 minutes at `-j 12`.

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
- a layout of the current RTL (run 034, [runs/034_mode_hold_repair.rst](runs/034_mode_hold_repair.rst)):
  routed, finished, its hand-off views written and checked (`make views`, `make check-views`), and run through
  sign-off at `pfs`, where function, structure, equivalence, gate-level simulation, crossings, power, static drop,
  the grid, exceptions and constraints pass (its misses are open, below); the project's own scan-flush (24 chains),
  four-state reset on the final netlist, SLVT (1.7%) and floorplan checks pass. The integration notes
  ([doc/integration.rst](doc/integration.rst)) give run 034's views, arcs and clock figures.

Open, each in [signoff/pending](signoff/pending) with its figure and cause where sign-off judges it:
- run 034's sign-off: SIGNOFF OPEN pfs (not signed off): 21 passed; open: mutants, routing, drc, lvs, slack,
  clocks, electrical. Setup at SS -196.8 ps at 1,693 endpoints (73.31 ns), 51.44 ns of it at the memories' write
  data, whose skid row decode in the replay buffer reaches 128 cells through a chain of six `BUFx2` fan-out buffers
  from a clock 140 ps later than the memories'; hold -55.6 ps at FF (99 endpoints) and slew over 320 ps at 355 pins
  at SS, on the fault intake's port paths; port skew 184.2 ps at SS (limit 50; 72.4 ps on the tree stage's
  estimates) and clock slew 81.3 ps at 4 pins at TT (limit 60); LVS finds 2 shorts, the routing check 16 shorts and
  28 rule markers and DRC 29 markers, all from the 28 violations that the detailed router left over register file
  0, where read-data nets of memories 5 and 6 cross the file's supply shapes. The run record names these causes
  for the next layout.
- the repair stage: on run 034's route it crashed in the resizer's hold repair (signal 11 in the global router's
  record of changed nets, under a buffer insertion), on nets that its slew step had made on placement estimates.
  The stage now routes those nets globally before its hold step; a scratch copy with that change ran its hold
  repair on run 034's route past the point of the crash (run record). The stage has not completed on the current
  RTL.
- mutants over all modules: 25 of 30 (bar 26); the five survivors cannot change an output at L = 1, as the
  verification plan explains.
- the late change on the layout: runs 027 and 028 on run 026's final database (the RTL before the second bank) did
  not finish (21,667 global-route overflow with the cut edit), and no ECO has started from run 031's, 032's or
  034's database, so `pfs_eco` has no layout, no layout sign-off and no views; its sign-off on commit `5842833` gives
  SIGNOFF FAIL pfs_eco with lock, design, size, bench, coverage and mutants passed and every layout check stopped on
  the missing database. The physical ECO scripts (`eco/eco.tcl`, `eco/eco_cones.py`, `eco/cuts`) last ran at commit
  `c7bb6b8` (run 028); they are not part of the build of `pfs` or of CI.
- the figures of record from one `make signoff` with `SIGNOFF_ARGS=--record` (both levels) from a clean checkout.
- release 1.0 (below).

## Releases

| Version | Commit | `pfs` (`signoff run --release`) | `pfs_eco` (`signoff run --release`) | Open |
|---|---|---|---|---|
| 1.0 | not made | SIGNOFF FAIL, 25 passed; failed: slack, clocks, electrical, record (run 026's final database, run 027) | SIGNOFF FAIL, 6 passed (lock, design, size, bench, coverage, mutants); every layout check stops on the missing ECO database (run 027) | setup, electrical and clocks at `pfs`; the ECO's layout; the figures of record |

Release 1.0 is to be the commit of one `make signoff` from a clean checkout. No such run exists, so no version is
released or tagged.
