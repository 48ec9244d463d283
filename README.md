# Pavlodar-PFS

Pavlodar-PFS is the page-fault replay sequencer of one shader engine of a shared-virtual-memory compute accelerator.
It takes a vector memory operation whose address translation missed, keeps its lane addresses in a 256-entry replay
buffer, asks the IOMMU once for each distinct missing page, and then resends the faulted lanes or reports a precise
abort. The block is flat in ASAP7 at 1.0 GHz, with 17 single-port 256x128 memories, six 32x46 register files and
about 80,000 standard cells.

![Routed design of run 032 from its GDS: memories, unit regions and the signal-wire density of M2 to M7, supply wiring left out](runs/final.png)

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
([runs/032_channel_keepout_route_signoff.rst](runs/032_channel_keepout_route_signoff.rst)). Layout figures below
are run 032's unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | sign-off: -291.6 ps at SS, 556 of 35,755 endpoints (12.38 ns in all), worst `fault_in_data[602]` to `buffer_lanes_reg[602]`; -79.8 ps at TT (1 endpoint, the same path); output setup met; the repair stage did not run; estimate where a path touches a memory | 032 |
| check-point rate | cycles x lanes at most 32 | 32 x 1 = 32: every checked set at 32.00 cycles an operation, the sustained stream at 32, 28, 24, 20, 16 and 8 new pages and the alternating order with 15 and 16 new pages (46 at 32 pages on `0c51285`) | bench on `c3fe501` |
| replay rate | one operation in 2 cycles | 2 | bench on `c3fe501` |
| page response to first replay beat | at most 10 cycles | 9 | bench on `c3fe501` |
| size | about 50,000 cells, at most 100,000 | 83,903 synthesised, 87,496 placed, 95,829 after the tree, 101,942 at global routing; 98,191 standard cells in the final database without fillers and taps counted by the SLVT check | 032 |
| lookup lanes | 1, 2 or 4, nearest to 50,000 cells | 1 | 001 |
| SLVT share | at most 28% of cells | 2.1% (2,079 of 98,191) in the final database | 032 |
| starting utilization | 54%, outline fixed at RTL freeze | 54.0% at freeze; the outline has stayed fixed since, and the current RTL's placement fills 61% of it (38,340 um2 with the memories) | 007; 032 |
| outline | rectangle, 2:1, long edge north | die 358.83 x 181.71 um, core 354.51 x 177.39 um | 007 |
| scan chains, flush | under 800 flip-flops each, no bit lost | 23 of 712 or 713 on `clk`, 88 on `aclk` (16,478 flops); all 24 flush on the final database | 032 |
| clock arrival at port registers | within 50 ps of the mean | sign-off: `clk` port registers up to 138.3 ps from the mean at SS (748 of 7,434 over), 123.7 at TT, 113.9 at FF, worst the fault intake's buffer flops; the own check on the final database reads the same | 032 |
| clock slew at register clock pins | at most 60 ps at TT | sign-off: 132.8 ps at 5 of 16,480 pins (worst `u_page_extractor.write_entry_reg[0]`); run 031: 95.7 ps at 4 pins | 032; 031 |
| hold, both corners | no violation | sign-off, both modes: -16.1 ps at SS (2 endpoints), -23.9 ps at TT (6), -52.6 ps at FF (86, 0.86 ns in all), after the global-route stage's hold repair (run 031 without it: -118.8 ps at FF, 552 endpoints); the repair stage did not run | 032; 031 |
| line and branch coverage | at least 90% | 100%, 98.3% | coverage on `c3fe501` |
| mutants, all and control | at least 26 of 30 and 14 of 20 | 25 of 30 (one more proved equivalent), open: the five survivors cannot change an output at L = 1 (verification plan); 17 of 20 | mutants on `c3fe501` |
| protocol models | pass | the message model with and without the late change's re-request (`make model` on `f7c0caa`, unchanged since), and the pipeline model in its three configurations in the page table's register form, every cover hit and the liveness proofs run | `f7c0caa`; `5291f4b` |
| four-state reset | no control output unknown after reset | none on the RTL and none on the final netlist (34 controls, 621 cycles) | `c3fe501`; 032 |
| static IR drop | at most 3% per rail | sign-off's ir check passes every item; estimate, since the memories' power is the specification's figure | 032 |
| global route overflow | none | 93 places after the global-route stage's second route (43 in its first), 60 of them over register files 0 and 1; run 030: 141, most in the central channel | 032; 030 |
| routing, DRC, LVS | clean | sign-off: routing open on 29 shorts and 60 rule markers, LVS on 1 short, DRC on 76 `M5.AUX.3` markers (137 of 684 windows), all at x 127 to 148 um, y 92 to 104 um over register files 0 and 1, from the 60 violations that the detailed router left after 21 passes (90 in run 031, most in the central channel); run 026 (RTL `0c51285`) passed all three | 032; 031; 026 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL pfs (not signed off): 21 passed; failed: slack; open: mutants, routing, drc, lvs, clocks, electrical (run 032, the route without the repair stage); slack fails only on the pending row of output setup, which nothing failed any more and which was then removed | 032 |
| late change as an ECO | signed off at the same limits | patch on the current RTL: bench 12 runs pass, coverage 100% and 98.3%, mutants 27 of 30 and 17 of 20, rate 32, replay 2, latency 9 (the CI run of commit `88730d5`); `signoff run signoff/pfs_eco.toml` on commit `5842833`: SIGNOFF FAIL pfs_eco, 6 passed (lock, design, size, bench, coverage, mutants), every layout check stopping on the missing ECO database; no ECO has started from run 032's database | CI on `88730d5`; `5842833` |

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
the late change's from its patch at commit `7cea85e`, and run 032's from commit `c3fe501`'s RTL with the flow of
commit `5842833`, every stage from the floorplan rebuilt in one build (synthesis taken from it, its stamp matching)
and finished without the repair stage (`make signoff-pfs REPAIR=0 THREADS=12 SIGNOFF_ARGS=--record`).
`runs/signoff.csv` holds its recorded figures. It is no figure of record from a clean checkout. In one session here
the stages to global routing take about 40 minutes, the route 1.8 hours at 12 threads (3.3 in run 031), the repair
stage about 2.7 hours, and sign-off with the own checks about 70 minutes at `-j 12`.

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
- a layout of the current RTL (run 032, [runs/032_channel_keepout_route_signoff.rst](runs/032_channel_keepout_route_signoff.rst)):
  routed, finished, its hand-off views written and checked (`make views`, `make check-views`), and run through
  sign-off at `pfs`, where function, structure, equivalence, gate-level simulation, crossings, power, static drop,
  the grid, exceptions and constraints pass (its misses are open, below); the project's own scan-flush (24 chains),
  four-state reset on the final netlist, SLVT (2.1%) and floorplan checks pass. The integration notes
  ([doc/integration.rst](doc/integration.rst)) give run 032's views, arcs and clock figures.

Open, each in [signoff/pending](signoff/pending) with its figure and cause where sign-off judges it:
- run 032's sign-off: SIGNOFF FAIL pfs (not signed off): 21 passed; failed: slack; open: mutants, routing, drc, lvs,
  clocks, electrical. Setup at SS -291.6 ps (556 endpoints), led by the fault intake's input ports, whose `BUFx2`
  port buffers drive four flops each with a hold cell before each, and by the core reset's tree; hold -52.6 ps at FF
  (86 endpoints) and slew over 320 ps at 286 pins at SS, left to the repair stage, which did not run; port skew
  138.3 ps at SS (limit 50) and clock slew 132.8 ps at 5 pins at TT (limit 60); LVS finds 1 short, the routing check
  29 shorts and 60 rule markers and DRC 76 markers, all from the 60 violations that the detailed router left over
  register files 0 and 1, where register file 1 stands over the pin channel of memories 6 and 7. The run record
  names these causes for the next layout.
- the next layout: run 033 ([runs/033_register_file_row_port_buffers.rst](runs/033_register_file_row_port_buffers.rst))
  took the register files clear of the memories' pin channels and `BUFx4` input port buffers to global routing
  (28 overflow places against 93), where its hold repair, with `scan_en` free, stopped on scan-enable pins that
  sign-off never times. Run 034 ([runs/034_mode_hold_repair.rst](runs/034_mode_hold_repair.rst)) repairs hold
  with `scan_en` held in each mode in turn (the flow of this commit): hold met at the tree, -51.0 ps at FF after
  global routing (-73.1 in run 033), but setup -133.4 ps at SS (-94.4); its route has not ended. Run 032, on the
  flow of commit `5842833`, stays the layout of record.
- mutants over all modules: 25 of 30 (bar 26); the five survivors cannot change an output at L = 1, as the
  verification plan explains.
- the late change on the layout: runs 027 and 028 on run 026's final database (the RTL before the second bank) did
  not finish (21,667 global-route overflow with the cut edit), and no ECO has started from run 031's or run 032's
  database, so `pfs_eco` has no layout, no layout sign-off and no views; its sign-off on commit `5842833` gives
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
