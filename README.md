# Pavlodar-PFS

Pavlodar-PFS is the page-fault replay sequencer of one shader engine of a shared-virtual-memory compute accelerator.
It takes a vector memory operation whose address translation missed, keeps its lane addresses in a 256-entry replay
buffer, asks the IOMMU once for each distinct missing page, and then resends the faulted lanes or reports a precise
abort. The block is flat in ASAP7 at 1.0 GHz, with 17 single-port 256x128 memories, six 32x46 register files and
about 70,000 standard cells.

![Placed design of run 004: memories grey, flip-flops coloured by unit, other cells light grey](runs/place.png)

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the units, pipeline, floorplan and
derived sizes in [doc/plan.rst](doc/plan.rst), the testbench in [doc/verification.rst](doc/verification.rst), the
protocol models in [doc/models.rst](doc/models.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Placement figures are from run 004 on commit `81ace50` with the flow of the commit of this README (the sizing pass
and the scan-output fix were its only changes), bench and mutant figures from `make ci` on commit `32a7aa7`, and
coverage from `signoff run signoff/pfs.toml --only coverage` on commit `0a5648c`. The RTL and the bench have not
changed since those commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | placed WNS -902 ps, TNS -354 ns, after sizing only | 004 |
| check-point rate | cycles x lanes at most 32 | 32 x 1 = 32 | `make ci` |
| replay rate | one operation in 2 cycles | 2 | `make ci` |
| page response to first replay beat | at most 10 cycles | 8 | `make ci` |
| size | about 50,000 cells, at most 150,000 synthesised | 69,752 synthesised, 78,453 placed | 004 |
| lookup lanes | 1, 2 or 4, nearest to 50,000 cells | 1 | 001 |
| SLVT share | at most 28% of cells | 0% | 004 |
| starting utilization | 54% | 54.0% at floorplan, 58.3% placed | 003 |
| outline | rectangle, 2:1, long edge north | die 358.8 x 181.7 um, core 354.5 x 177.4 um | 004 |
| scan chains, flush | under 800 flip-flops each, no bit lost | 23 of 589 to 590 on `clk`, 88 on `aclk`; all 24 flush | 004 |
| line and branch coverage | at least 90% | 100%, 99.6% | coverage on `0a5648c` |
| mutants, all and control | at least 85% and 70% | 26 of 30, 19 of 20 | `make ci` |
| four-state reset | no control output unknown after reset | none, RTL and synthesised netlist | `make reset-xcheck` on `81ace50` |
| hold, both corners | no violation, at most 3,000 hold cells | not run | |
| static IR drop | at most 3% per rail | not run | |
| routing, DRC, LVS | clean | not run | |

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
- specification, plan, review table, reference model, Murphi models, full RTL at `LOOKUP_LANES` = 1, testbench with
  twelve runs, constraints for `func` and `shift`, the flow to placement with scan chains, CI.
- the project's own checks: floorplan and scan targets, SLVT share, four-state reset, scan flush through every chain.

Open:
- timing: the placed design misses 1.0 GHz by 902 ps at the slow corner after sizing (run 004). The worst paths are
  logic depth in the extractor's lookup select (staging-buffer select, priority pick and 32-to-1 lane multiplexer)
  and in the replay engine's pick; they need RTL restructuring, and the slot lookup after them a design change.
- clock tree, routing, GDS, power, IR drop, hold and the whole sign-off run: the stage scripts exist, but the one
  clock-tree run was stopped in setup repair (run 005), and routing has not run.
- the late change (ECO) and the hand-off views: not started.
- signoff/pending lists no row yet, because no whole sign-off run has been made.
