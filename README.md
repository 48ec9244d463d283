# Pavlodar-PFS

Pavlodar-PFS is the page-fault replay sequencer of one shader engine of a shared-virtual-memory compute accelerator.
It takes a vector memory operation whose address translation missed, keeps its lane addresses in a 256-entry replay
buffer, asks the IOMMU once for each distinct missing page, and then resends the faulted lanes or reports a precise
abort. The block is flat in ASAP7 at 1.0 GHz, with 17 single-port 256x128 memories, six 32x46 register files and
about 70,000 standard cells.

![Placed design of run 008 (restructured RTL in the outline fixed at freeze): memories grey, flip-flops coloured by unit, other cells light grey](runs/place.png)

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the units, pipeline, floorplan and
derived sizes in [doc/plan.rst](doc/plan.rst), the testbench in [doc/verification.rst](doc/verification.rst), the
protocol models in [doc/models.rst](doc/models.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The RTL was frozen at commit `9d0a57a` (run 007 takes it through every stage) and restructured for timing after
freeze at commit `0bf608f` (run 008). Placement figures of the restructured RTL are from run 008 with the flow of
commit `a7508c0`; clock-tree and global-route figures are from run 007 on the frozen RTL (flow of `9d0a57a`,
route stage of `e7a29b0`); bench, coverage, mutant and model figures
are from the function checks and `make model` on commit `0bf608f`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | placed WNS -366 ps, TNS -22 ns (restructured RTL); after the tree -1,350 ps (frozen RTL) | 008; 007 |
| check-point rate | cycles x lanes at most 32 | 32 x 1 = 32 | bench on `0bf608f` |
| replay rate | one operation in 2 cycles | 2 | bench on `0bf608f` |
| page response to first replay beat | at most 10 cycles | 9 | bench on `0bf608f` |
| size | about 50,000 cells, at most 100,000 | 74,171 synthesised, 77,788 placed | 008 |
| lookup lanes | 1, 2 or 4, nearest to 50,000 cells | 1 | 001 |
| SLVT share | at most 28% of cells | 0% placed, 3.0% after the tree | 008; 007 |
| starting utilization | 54%, outline fixed at RTL freeze | 54.0% at freeze; 55.0% for the restructured RTL in the fixed outline | 007; 008 |
| outline | rectangle, 2:1, long edge north | die 358.83 x 181.71 um, core 354.51 x 177.39 um | 007 |
| scan chains, flush | under 800 flip-flops each, no bit lost | 23 of 589 to 590 on `clk`, 88 on `aclk`; all 24 flush | 006 (second placement) |
| clock arrival at port registers | within 50 ps of the mean | 64.4 ps at SS, 47.8 ps at FF (placement parasitics) | 006 |
| hold, both corners | no violation | -174.8 ps at SS, -147.1 ps at FF after repair, 9,101 hold cells (placement parasitics) | 007 |
| line and branch coverage | at least 90% | 100%, 99.7% | coverage on `0bf608f` |
| mutants, all and control | at least 26 of 30 and 14 of 20 | 28 of 30, 19 of 20 | mutants on `0bf608f` |
| protocol models | pass | both models and the collide configuration pass | `make model` on `0bf608f` |
| four-state reset | no control output unknown after reset | none on the RTL; the first trial final netlist failed on `scan_out`, since gated | 006 |
| static IR drop | at most 3% per rail | not run yet | |
| global route overflow | none | 8,318 after ten iterations (frozen RTL) | 007 |
| routing, DRC, LVS | clean | not run yet | |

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
| `make cts`, `make route`, `make final` | clock tree, routing, and fill with the GDS, the final netlist and its SPEF; `THREADS` (default 4) sets their thread count |
| `make signoff` | every stage to GDS, then `signoff run signoff/pfs.toml` in both modes at every corner, then the project's own checks on the final database (`scripts/own_checks.sh`: scan flush, four-state reset on the final netlist, SLVT share, floorplan and scan targets, clock arrival on extracted parasitics) |
| `make power-sources` | rewrites the drop analysis's feed points in `signoff/pfs.toml`, one on each M9 strap under each micro-bump of the 40 um grid |

`build/` may be a link to a folder elsewhere; nothing in it is committed.

## Status

Closed (commit `78a7b3b` and later):
- specification, plan, review table with three reviews, reference model, Murphi models, full RTL at `LOOKUP_LANES`
  = 1, testbench with twelve runs, constraints for `func` and `shift`, the flow to placement with scan chains, CI
  (now with coverage).
- the project's own checks: floorplan and scan targets (with the outline fixed at freeze), SLVT share, four-state
  reset, scan flush through every chain, clock arrival; `make signoff` and its own-check script.
- RTL freeze at `9d0a57a`, with the outline fixed at the core it gave.

Open:
- timing: the restructured RTL misses 1.0 GHz by 366 ps at placement (run 008), on the lookup compare, stall and
  fire into the intake's buffer control, which requirement 7 keeps in one cycle. The frozen RTL, which the full
  pass uses, misses by 1.35 ns after the tree (run 007).
- the full pass of the frozen RTL (run 007): the tree is built and global routing finishes in about 20 minutes
  with 8,318 of overflow in the middle of the die; detailed routing, the final stage, the GDS and `make signoff`
  have not yet run to the end, so routing, DRC, LVS, power, IR drop and hold after routing have no figures yet.
- hold: 9,101 hold cells after the tree, mostly on scan inputs between flops under different clock gates.
- the late change (ECO) and the hand-off views: not started.
- signoff/pending lists no row yet, because no whole sign-off run has finished.
