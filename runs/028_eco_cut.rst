Run 028: the late change cut at the page table's fresh-slot outputs, and its ECO route (stopped)
================================================================================================

Run 028 makes the late change's edit smaller at its cause, proves the smaller edit, and starts its ECO route on
run 026's final database again. It also starts the repair stage's new form (commit ``a260f93``), which was stopped
early to give the ECO route the machine's memory. Neither run finished: the machine was shut down during the ECO
route's first detailed-route pass, and every build result of runs 025b to 028 was lost with it. Figures come from
``build/pfs_eco/eco_cones.txt``, ``logs/eco.log`` and the proof logs as they were read during the run; those files
are gone, so the lines below are what was read off them then.

Why a cut
---------

Run 027's edit copied the patched netlist's cones into the database register by register (735 pins, 5,242 new
cells, 8,539 nets touched), and its global route left 40,454 overflow. Of its edited registers, the request
unit's ``load_state`` and ``hold_state`` flops (370 of the 735 pins) change their next state only because the page
table now offers a slot queued again on its fresh-slot outputs (interface specification, the late change's
section). In the frozen netlist each of those outputs is a page-table register's output. So the ECO now cuts the
patched netlist at those wires (``eco/cuts``: ``queued_fresh``, ``queued_fresh_valid``, ``queued_fresh_key``, 81
bits at one lookup lane):

- each cut bit's new value is made once, from its cone in the patched generic netlist, mapped by
  ``eco/eco_cut_map.tcl`` (Yosys and ABC with the synthesis script's cells and exclusions), as cells named
  ``eco_cut_N``;
- a flop whose structural key changes without the cut and not with it keeps its logic (an explained flop);
- the loads of the frozen register that read it for explained flops, through buffers and inverters, move onto
  the new value, in the sense that each needs; a cell that serves explained flops and other logic both stops
  the script.

The proof (``prove_cut`` in ``eco/eco_cones.py``) then takes the start netlist, applies the cut cells and the
moves, and proves each explained flop's next state equal to the patched netlist's (Yosys, six jobs side by side).

Figures on run 026's final netlist
----------------------------------

=============================================  =========================  ==========================
``eco_cones.txt``                              Run 027 (no cut)           Run 028 (cut)
=============================================  =========================  ==========================
flops whose structural key changed             3,105 (114 new)            2,736 (114 new)
same next state on 1,024 random patterns       2,531 of 2,991             2,525 of 2,622
explained flops (keep their logic)             none                       369 (185 ``load_state``,
                                                                          184 ``hold_state``)
cut bits, all changing                         none                       81
load pins moved onto the cut                   none                       178
pins edited                                    735                        366
new cells                                      5,242                      2,574 (2,395 copied, 179 cut)
start nets reused in the cones                 not counted                3,286 (4,725 candidates,
                                                                          10 rounds)
explained flops proved after the cut           none                       369 of 369
=============================================  =========================  ==========================

The script took 11 to 14 minutes (six proof jobs side by side). A second derivation in a scratch folder wrote the
same ``eco_cones.tcl``.

``make eco-cones-damaged`` runs the same script in a scratch folder with ``ECO_CUT_DAMAGE=1``, which swaps the new
values of two moved pins. It failed as it must: 369 explained flops not proved, and ``eco cones: the damaged cut
is refused``.

The largest cone left is ``again_offer_key``: a 32-to-1 key select of about 1,199 cells, which the patch itself
adds (the key of the slot queued again), so no cut removes it.

ECO route (stopped)
-------------------

``make eco-route THREADS=8`` on run 026's final database with the cones above:

==============================================  ============================================================
Step                                            Run 028 (``logs/eco.log``)
==============================================  ============================================================
edits, sweep, placement, legalisation           3.3 minutes; 2,688 cells legalised, largest move 23.3 um
global route of the changed nets                5,321 nets, 203,207 um (run 027: 8,539 nets, 258,994 um);
                                                overflow 21,667 after ten iterations (M2 5,549, M3 4,013,
                                                M4 3,543, M6 4,097), against 40,454; 6.2 minutes
detailed route pass 0 (whole die)               22,759 violations at 30%, 43,448 at 50% (about 34 minutes
                                                in), peak about 41 GB; then the machine was shut down
==============================================  ============================================================

Run 027's pass 0 ended at 132,159; run 028's was not seen to its end, so whether the cut brings the route within
a session is still open. A scratch count on the ECO database gave 2,564 start nets touched by the edit, with
31,000 um of half-perimeter wirelength; most of the new wire is in the new nets (about 60 um each).

Repair stage, new form (stopped)
--------------------------------

``make repair THREADS=8`` with ``flow/repair.tcl`` of commit ``a260f93`` (a second slew and capacitance repair
after hold repair and its delay cells) on run 025b's route: its first threshold-voltage round read -144.3 to
-94.7 ps, as in run 026, and the stage was then stopped to free memory for the ECO route. The new step has not run.

What stands after this run
--------------------------

The cut and its proof are in the flow (commits ``dabb3bf`` and ``c7bb6b8``). The ECO's layout, the repair stage's
new form and every layout figure of runs 025b to 027 must be rebuilt from a clean checkout: route about 4 hours,
repair about 2.7 hours, before the ECO can start again.
