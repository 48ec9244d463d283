# Pavlodar-PFS

Pavlodar-PFS is the page-fault replay sequencer of one shader engine of a shared-virtual-memory compute accelerator.
It takes a vector memory operation whose address translation missed, keeps its lane addresses in a 256-entry replay
buffer, asks the IOMMU once for each distinct missing page, and then resends the faulted lanes or reports a precise
abort. The block is flat in ASAP7 at 1.0 GHz, with 17 single-port 256x128 memories, six 32x46 register files and
about 70,000 standard cells.

![Placed design of run 011c (current RTL and flow): memories and register files grey, flip-flops coloured by unit, other cells light grey](runs/place.png)

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the units, pipeline, floorplan and
derived sizes in [doc/plan.rst](doc/plan.rst), the testbench in [doc/verification.rst](doc/verification.rst), the
protocol models in [doc/models.rst](doc/models.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The RTL was frozen at commit `9d0a57a` and changed after freeze for placed timing, each time with the reason from a
placement report: at commit `0bf608f` (runs 008 and 009) and at commit `82cbf14` (run 010, the current RTL).
Placement, tree, global-route and detailed-route figures of the current RTL are from run 011c (flow of commit
`7cc61ef`) and, for the scan stitch of commit `f54d451`, run 011d.
Bench, coverage, mutant and model figures are from the function checks and `make model` on the RTL of `82cbf14`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | placed WNS -269 ps, TNS -16 ns; after the tree -373 ps, TNS -35 ns; -485 ps at global route | 011c |
| check-point rate | cycles x lanes at most 32 | 32 x 1 = 32 | bench on `82cbf14` |
| replay rate | one operation in 2 cycles | 2 | bench on `82cbf14` |
| page response to first replay beat | at most 10 cycles | 9 | bench on `82cbf14` |
| size | about 50,000 cells, at most 100,000 | 75,799 synthesised, 79,172 placed, 92,632 after the tree | 011c |
| lookup lanes | 1, 2 or 4, nearest to 50,000 cells | 1 | 001 |
| SLVT share | at most 28% of cells | 0% placed, 0.7% after the tree | 011c |
| starting utilization | 54%, outline fixed at RTL freeze | 54.0% at freeze; 55.4% for the current RTL in the fixed outline | 007; 010 |
| outline | rectangle, 2:1, long edge north | die 358.83 x 181.71 um, core 354.51 x 177.39 um | 007 |
| scan chains, flush | under 800 flip-flops each, no bit lost | 23 of 675 to 676 on `clk`, 88 on `aclk`; all 24 flush | 011c (placed database) |
| clock arrival at port registers | within 50 ps of the mean | 76.0 ps at SS, 51.7 ps at FF; register skew 181 ps at SS (placement parasitics) | 011c |
| hold, both corners | no violation | -147 ps at SS, -122 ps at FF after repair, 4,760 hold cells (placement parasitics) | 011d |
| line and branch coverage | at least 90% | 100%, 99.7% | coverage on `82cbf14` |
| mutants, all and control | at least 26 of 30 and 14 of 20 | 28 of 30, 19 of 20 | mutants on `82cbf14` |
| protocol models | pass | both models and the collide configuration pass | `make model` on `82cbf14` |
| four-state reset | no control output unknown after reset | none on the RTL; the first trial final netlist failed on `scan_out`, since gated | 006 |
| static IR drop | at most 3% per rail | not run yet | |
| global route overflow | none | 28 after ten iterations | 011c |
| routing, DRC, LVS | clean | 74,953 router violations after the first pass of detailed routing, which was stopped there | 011c |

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
| `make model` | the two Murphi models (outside CI) |
| `make reset-xcheck`, `make scan-flush` | the four-state reset check (RTL, or `NETLIST=`) and the shift through every chain of a placed database |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global routing, detailed routing, and fill with the GDS, the final netlist and its SPEF; each stage saves its database, and `THREADS` (default 4, the same for every stage of a build) sets their thread count |
| `make views` | hand-off views of the final database: abstract LEF, a timing model for each of SS, TT and FF (each written in a session of its own), GDS, netlist, SPEF and the SDCs, in `build/pfs/views/` (not yet run, since no run has reached the final stage) |
| `make signoff` | every stage to GDS, then `signoff run signoff/pfs.toml` in both modes at every corner, then the project's own checks on the final database (`scripts/own_checks.sh`: scan flush, four-state reset on the final netlist, SLVT share, floorplan and scan targets, clock arrival on extracted parasitics); `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv` |
| `make power-sources` | rewrites the drop analysis's feed points in `signoff/pfs.toml`, one on each M9 strap under each micro-bump of the 40 um grid |

`build/` may be a link to a folder elsewhere; nothing in it is committed.

## Status

Figures above name their runs and commits; the current RTL is that of commit `82cbf14`.

Closed:
- specification, plan, review table with four reviews, reference model, Murphi models, full RTL at `LOOKUP_LANES`
  = 1, testbench with twelve runs, constraints for `func` and `shift`, the flow to placement with scan chains, CI
  with coverage.
- the project's own checks: floorplan and scan targets (with the outline fixed at freeze), SLVT share, four-state
  reset, scan flush through every chain, clock arrival; `make signoff` and its own-check script.
- RTL freeze at `9d0a57a`, with the outline fixed at the core it gave.
- the floorplan's register files in one row on the bottom of the band, which took the global-route overflow from
  8,318 (run 007) to 247 (run 009), and 28 with the current RTL and flow (run 011c).

Open:
- timing: the current RTL misses 1.0 GHz by 269 ps at placement (run 011c). The worst paths are the write stage's
  choice of memory into the memories' enables and their clock gates, then `page_req_ready` into the request pick
  and the control registers' event counters.
- detailed routing: the first pass left 74,953 violations on every layer in 56 minutes and 43 GB (run 011c; 86,385
  in run 009, which was stopped in its second pass). The supply grid's via stacks, a column every 3.2 um across the die, are the
  first suspect. So the final stage, the GDS, the views, power, IR drop, hold after routing, LVS, DRC and
  `make signoff` have no figures yet, and signoff/pending lists no row, because no whole sign-off run has finished.
- clock: port registers arrive up to 76 ps from their mean, register skew 181 ps at SS (run 011c); hold repair
  added 4,760 cells after the tree once the chains were stitched branch by branch (10,618 before, run 011d). Clock-gate enables
  fed from input ports lose the gate's early clock and are the worst paths after the tree.
- the pipeline model does not check the page table's registered compare (fourth review, R4-1).
- the late change (ECO): not started.
