# Pavlodar-PFS

Pavlodar-PFS is the page-fault replay sequencer of one shader engine of a shared-virtual-memory compute accelerator.
It takes a vector memory operation whose address translation missed, keeps its lane addresses in a 256-entry replay
buffer, asks the IOMMU once for each distinct missing page, and then resends the faulted lanes or reports a precise
abort. The block is flat in ASAP7 at 1.0 GHz, with 17 single-port 256x128 memories, six 32x46 register files and
about 80,000 standard cells.

![Routed design of run 011d after one pass of detailed routing, from its GDS: the M9 supply straps run north to south over the logic band and the row of memories](runs/final.png)

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the units, pipeline, floorplan and
derived sizes in [doc/plan.rst](doc/plan.rst), the testbench in [doc/verification.rst](doc/verification.rst), the
protocol models in [doc/models.rst](doc/models.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The RTL was frozen at commit `9d0a57a` and changed after freeze for placed timing, each time with the reason from a
placement report: at commits `0bf608f` (runs 008 and 009), `82cbf14` (runs 010 and 011) and `decb40c` (run 012, the
current RTL, with its review's assertion fix in the next commit). Run 011d, on the RTL of `82cbf14`, is the one that
has gone through routing and the final stage: its flow is that of commit `6875b12` up to routing, and its sign-off
run used branch `run-011d` (commit `e43b0b7`, which adds the final stage's renaming of nets). Bench, coverage and
mutant figures are for the current RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | placed WNS -123 ps, TNS -9 ns (current RTL); run 011d: placed -264 ps, after the tree -347 ps, after one routing pass -789 ps (estimate: wires of one pass, typical-only memory views) | 012; 011d |
| check-point rate | cycles x lanes at most 32 | 32 x 1 = 32 | bench on `decb40c` |
| replay rate | one operation in 2 cycles | 2 | bench on `decb40c` |
| page response to first replay beat | at most 10 cycles | 9 | bench on `decb40c` |
| size | about 50,000 cells, at most 100,000 | 78,276 synthesised, 81,884 placed (current RTL); 86,836 after the tree in run 011d | 012; 011d |
| lookup lanes | 1, 2 or 4, nearest to 50,000 cells | 1 | 001 |
| SLVT share | at most 28% of cells | 0% placed, 0.7% after the tree | 012; 011d |
| starting utilization | 54%, outline fixed at RTL freeze | 54.0% at freeze; 55.9% for the current RTL in the fixed outline | 007; 012 |
| outline | rectangle, 2:1, long edge north | die 358.83 x 181.71 um, core 354.51 x 177.39 um | 007 |
| scan chains, flush | under 800 flip-flops each, no bit lost | 23 of 675 to 676 on `clk`, 88 on `aclk`; all 24 flush | 011d (placed database) |
| clock arrival at port registers | within 50 ps of the mean | 110.9 ps at SS, 96 at TT, 87 at FF from the mean after one routing pass (sign-off clocks check and the project's clock-arrival check) | 011d |
| hold, both corners | no violation | -217 ps at SS, -174 ps at FF after one routing pass, 4,760 hold cells | 011d |
| line and branch coverage | at least 90% | 100%, 99.8% | coverage on `decb40c` |
| mutants, all and control | at least 26 of 30 and 14 of 20 | 28 of 30, 19 of 20 | mutants on `decb40c` |
| protocol models | pass | the message model and the pipeline model's three configurations (L = 2, collide, and L = 1 with the registered compare and the late `request_pick`) pass | `make model` on `f353524` |
| four-state reset | no control output unknown after reset | none on the RTL; none on run 011d's final netlist (34 controls, 621 cycles) | 011d |
| static IR drop | at most 3% per rail | 14.6% on VDD, 16.2% on VSS, at the waiter register files (estimate: memory power from the specification) | 014 |
| global route overflow | none | 21 after ten iterations | 011d |
| routing, DRC, LVS | clean | 76,842 router violations after one pass of detailed routing; DRC: 26 rules beyond the stock blocks', on 137 of 684 windows; LVS: 2,874 shorts | 011d |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 21 checks passed; routing, ir, drc, lvs, slack, clocks and electrical fail, each in signoff/pending; figures in runs/signoff.csv (run 011d before it: SIGNOFF FAIL, 20 passed) | 014 |

Run records are in [runs/](runs/runs.rst).

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only SIGNOFF PASS is signed off), OpenROAD
with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, KLayout with its Python module in
`$PYTHON_EXE`, Python 3, and rumur for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench and mutants of the sign-off command beside the flow to placement, then the floorplan check (and its failure on two damaged copies), the SLVT share and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/pfs/`; a stage reruns when the content of its inputs changes |
| `make model` | the two Murphi models, the pipeline model in three configurations (outside CI, about 8 minutes at 4 threads) |
| `make reset-xcheck`, `make scan-flush` | the four-state reset check (RTL, or `NETLIST=`) and the shift through every chain of a placed database |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global routing, detailed routing, and fill with the GDS, the final netlist and its SPEF; each stage saves its database, `THREADS` (default 4, the same for every stage of a build) sets their thread count, and `ROUTE_PASSES` (default 21) the detailed router's passes |
| `make views` | hand-off views of the final database: abstract LEF, a timing model for each of SS, TT and FF (each written in a session of its own), GDS, netlist, SPEF and the SDCs, in `build/pfs/views/` (not yet run) |
| `make signoff` | every stage to GDS, then `signoff run signoff/pfs.toml` in both modes at every corner, then the project's own checks on the final database (`scripts/own_checks.sh`: scan flush, four-state reset on the final netlist, SLVT share, floorplan and scan targets, clock arrival on extracted parasitics); `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv` |
| `make power-sources` | rewrites the drop analysis's feed points in `signoff/pfs.toml`, one on each M9 strap under each micro-bump of the 40 um grid |

`build/` may be a link to a folder elsewhere; nothing in it is committed.

## Status

Run 014 (RTL `decb40c`, flow and grid of `7fe2eeb`, records from commit `1439b94`) is the latest routed run: one pass of detailed routing left 53,237 violations in 27 minutes, setup -313 ps at SS, and its sign-off is SIGNOFF OPEN with every miss in signoff/pending ([runs/014_new_grid_route.rst](runs/014_new_grid_route.rst)). Timing-driven global placement placed the current RTL at -94 ps (run 014a) and is not yet in the flow.

Figures above name their runs and commits. The current RTL is that of commit `decb40c` (with the review's
assertion fix after it). Run 011d's sign-off is recorded in [runs/013_first_routed_signoff.rst](runs/013_first_routed_signoff.rst)
and its open items stand in [signoff/pending](signoff/pending). The design is not signed off.

Closed:
- specification, plan, review table with five reviews, reference model, Murphi models, full RTL at `LOOKUP_LANES`
  = 1, testbench with twelve runs, constraints for `func` and `shift`, the flow to placement with scan chains, CI
  with coverage.
- the project's own checks: floorplan and scan targets (with the outline fixed at freeze), SLVT share, four-state
  reset, scan flush through every chain, clock arrival; `make signoff` and its own-check script.
- RTL freeze at `9d0a57a`, with the outline fixed at the core it gave.
- the flow from RTL to GDS on a routed database (run 011d, one pass of detailed routing), and `make signoff` run
  on it end to end in both modes at every corner, with the project's own checks after it (SIGNOFF FAIL; every miss
  is in signoff/pending, see Open).

Open:
- timing: the current RTL misses 1.0 GHz by 123 ps at placement (run 012). A further change (run 012d, not in the
  repository until reviewed) reaches -111 ps, where the core reset's tree from its one synchroniser leads the
  misses. Run 011d, on older RTL, misses by 789 ps at SS after one routing pass.
- detailed routing: one pass leaves 76,842 violations (run 011d), densest at the west return-bus stage, the north
  pins and the south pins in the central channel. A window of the band routes clean in four passes, but the full
  design needs about an hour a pass at 8 threads. Global routing with less of M2 and M3 offered cut the first
  pass's violations by a fifth in the window and has not been tried on the full design.
- the supply grid of run 011d breaks V6 and V8 spacing, M7 width and M8 spacing; the grid of commit `89c6102`
  clears them on a window and has not yet been routed.
- sign-off of run 011d: structure (the AXI response and address bits, now listed with reasons), routing, IR drop,
  DRC, LVS, slack, clocks (port-register arrival 110.9 ps from the mean at SS, clock slew 309 ps at TT) and
  electrical failed, each in signoff/pending with its figure; the project's clock-arrival check fails with the same
  figure. The other own checks pass on its final database.
- hand-off views (`make views`) have not been written, since the routed database is not clean.
- the late change (ECO): not started.
