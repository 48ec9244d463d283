Run 034: hold repair with scan_en held in each mode, from placement
===================================================================

Run 034 lays out the RTL of commit ``c3fe501`` with the floorplan and placement of run 033 (register files clear
of the memories' pin channels, ``BUFx4`` input port buffers) and a hold repair that holds ``scan_en`` at 0 and then
at 1 at the tree and global-route stages, where run 033 left it free. It is built in ``build/pfs``; placement ran
again in it (its script's text had changed since run 033, not its commands) and gave run 033's figures. Commands::

    make grt THREADS=12
    make route THREADS=12

Tree and global routing
-----------------------

Figures at SS unless named, from ``reports/cts.txt`` and ``grt.txt`` (placement estimates at the tree, global-route
parasitics after it, ``scan_en`` held at 0 for setup and at 0 and 1 for hold):

======================================  ===================  ===================
Figure                                  Run 033              Run 034
======================================  ===================  ===================
placement WNS, TNS                      -12.9 ps, -175 ps    -12.9 ps, -175 ps
tree WNS, TNS                           -27.9 ps, -312 ps    -25.7 ps, -76 ps
tree hold, functional, SS and FF        (not by mode)        +10.4, +8.5 ps
tree hold, shift, SS and FF             (not by mode)        +12.1, +8.7 ps
global route overflow, second route     28 places            32 places
global route setup WNS, TNS             -94.4 ps, -2.22 ns   -133.4 ps, -23.38 ns
hold, functional mode, SS and FF        -85.0, -73.1 ps      -41.0, -51.0 ps
hold, shift mode, SS and FF             +21.5, +6.7 ps       -7.1, -9.5 ps
hold cells after global routing         6,536                6,498
cells after global routing              102,007              101,965
======================================  ===================  ===================

The tree's hold repair meets hold in both modes on placement estimates (run 033's stopped at -94.2 ps at SS on
scan-enable pins). At global routing the stage's hold repair now works: 1,951 hold buffers, and -1.8 ps left on
its estimates (``buffer_lanes_reg[111]/D``). After the second global route hold stands at -51.0 ps at FF, and setup
has lost what run 033's stage gained: -133.4 ps, with 23.38 ns in all. The worst path
(``u_replay_buffer.skid_row_macro_reg[2]`` to the write data of memory 5) is launched from a gated clock whose
leaf arrives at 552.8 ps against the memory's 412.1 ps, and runs through six ``BUFx2`` fan-out buffers in a chain
to an ``AO32x1`` that drives the macro pin with 162.6 ps of slew; the replay buffer's write data into memories 5,
11, 14 and 15 and the fault intake's ``buffer_lanes`` registers lead the list.

Detailed route
--------------

``make route THREADS=12`` (21 passes) took 92.4 minutes (107.7 in run 032) and left 28 violations (60): 19 shorts,
4 spacing and 5 end-of-line and cut-spacing markers, 20 on M5, 7 on M6 and 1 on V5. All lie over register file 0
(x 122 to 128 um, y 90 to 102 um), where read-data nets of memories 5 and 6 and a read-data net of register file 0
cross the file's supply shapes; none is over register file 1 or the central channel. The passes went 54,994,
13,295, 10,926, 942, 262 and down to 16 at pass 16, then 58, 34 and 28.

A timing session on the routed database with its extraction (``scan_en`` held) gives:

==================================  ===============================  =========================================
Mode, corner                        Worst, total                     Endpoints
==================================  ===============================  =========================================
setup, SS                           -189.0 ps, 59.05 ns, 1,185       801 memory write-data pins (51.44 ns),
                                                                     89 fault-intake ``buffer_lanes`` (-169.1),
                                                                     156 replay-engine ``row_q`` and 78
                                                                     ``replay_out_data`` from ``replay_out_ready``
hold, functional, FF                -75.6 ps, 208 endpoints          118 ``buffer_lanes`` D from ``fault_in_data``,
                                                                     74 ``buffer_lanes`` scan inputs
hold, shift, FF                     -0.2 ps, 1 endpoint              a replay-engine header scan input
hold, functional, SS                -25.2 ps, 15 endpoints           ``buffer_lanes``
==================================  ===============================  =========================================

The memory write data is selected by the skid's row decode (``skid_row_macro``), whose compare output reaches its
128 ``AO32x1`` through a chain of six ``BUFx2`` fan-out buffers, each with up to 16 loads, that placement's slew and
fan-out repair built; and the skid register's gated clock arrives 140 ps after the memory's. The fault intake's
lane registers are clocked through one clock gate a slice, whose flops stand along the input edge: at FF the tree
of one slice reaches its flops up to 214 ps after the reference register of the input budgets, so a port path
needs about 200 ps of hold delay, and at SS a hold cell (``HB4xp67``) left driving 17.4 fF gives 409 ps of slew and
362 ps of delay, which takes the same path 169 ps over setup.

Repair stage (crashed)
----------------------

``make repair THREADS=12`` with ``flow/repair.tcl`` of commit ``cdd730d``, the stage's form with hold repair on
global-route parasitics and a setup margin, here run to its hold step for the first time:

==============================================  ============================================================
Step                                            Run 034 (stage log)
==============================================  ============================================================
threshold-voltage round 1                       1,148 cells swapped; SS setup -189.0 to -85.2 ps on the
                                                route's extraction
threshold-voltage round 2                       27 cells swapped, -85.2 ps: the swaps end
sizing and pin swaps                            240 cells resized (201 up, 39 in threshold voltage)
slew                                            140 buffers in 185 nets, 10 cells resized; 31 buffers
                                                halfway along nets; 1 load pin still above the limit
hold, functional mode                           423 endpoints, -75.7 ps (``buffer_lanes_reg[2434]/D``);
                                                after 190 iterations and 66 buffers, -55.97 ps, the resizer
                                                stopped on signal 11 in its buffer insertion
                                                (``insertBufferBeforeLoads`` from ``makeHoldDelay``)
==============================================  ============================================================

The hold repair's worst endpoint stayed at ``buffer_lanes_reg[2415]/D`` (-78.6 ps) from iteration 10 to 100 while
its total fell from 2.98 to 1.14 ns. One cause was read and ruled out: that the endpoints missing hold at FF have no
setup room, so that each hold cell is taken out again. A timing session on the routed database with its extraction
finds 212 hold endpoints at FF, and the worst of them have 185 to 231 ps of setup slack at their worst corner
(``buffer_lanes_reg[2415]/D`` 192.2 ps), so the setup margin does not hold them back. No database was written, and
the final stage took the routed database as it is (``REPAIR=0``).

Scratch copies of the stage, each run on the same routed database to the end of its hold step, read the crash
further:

==================================================  ===========================================================
Copy                                                Result
==================================================  ===========================================================
without the halfway slew buffers                    the same crash at the same iteration
hold repair in calls of at most 50 iterations       the bound does not apply to hold repair; the same crash
hold repair without its setup check                 no crash; functional hold met (+5.0 ps at FF, +8.9 at SS),
(``-allow_setup_violations``)                       shift hold met, but SS setup on the resizer's parasitics
                                                    from -9.3 ps and 0.07 ns to -223.0 ps and 6.38 ns: hold
                                                    cells before a port bit's fan-out to lane registers whose
                                                    slice clocks arrive far apart (``buffer_lanes_reg[898]``)
the delay-cell step first, then hold repair         crashed (signal 11) at the first delay cell, in the global
                                                    router's ``addDirtyNet`` under ``insert_buffer``
a global route of the nets without wires before     no crash: 2,810 nets routed (4.9 minutes); hold repair
the hold step (the stage's form from this run on)   from 2,450 endpoints (-53.8 ps) to -41.4 ps with 85 cells
                                                    resized, shift mode from 6 endpoints to +1.2 ps, then 187
                                                    delay cells in one round and no hold endpoint left; hold
                                                    +6.4, +4.0 and +0.2 ps (SS, TT, FF) in functional mode and
                                                    +6.4, +5.3 and +1.2 ps in shift mode; SS setup -44.2 ps
                                                    and 0.59 ns, on the route's extraction with global routes
                                                    for the changed nets
==================================================  ===========================================================

The crash is in the global router's record of changed nets, which every buffer insertion calls; the stack of
the first crash is the same (``addDirtyNet`` under ``insertBufferBeforeLoads``). The stage's slew step makes its
nets on placement estimates, and they have no wires and no global route; the hold step then takes global-route
parasitics and inserts cells on them. With those nets routed globally first, the hold step ran through. The copy
stopped after its delay-cell step, so the legalisation, the route of the changed nets and the extraction of the
stage's new form have not run.

Final stage and sign-off
------------------------

``make signoff-pfs REPAIR=0 THREADS=12 SIGNOFF_ARGS=--record`` then ran the final stage on the routed database
(4.1 minutes) and ``signoff run signoff/pfs.toml`` with the project's own checks:

.. code-block:: text

    SIGNOFF OPEN pfs (not signed off): 21 passed; open: mutants, routing, drc, lvs, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

==================  =====================================================  =====================================
Check               Run 034                                                Run 032
==================  =====================================================  =====================================
slack, setup        -196.8 ps at SS, 1,693 endpoints, 73.31 ns; -0.6 ps    -291.6 ps, 556 endpoints, 12.38 ns;
                    at TT (1 endpoint)                                     -79.8 ps at TT
slack, hold         -7.4 ps at SS (6), -31.3 at TT (42), -55.6 at FF       -16.1 (2), -23.9 (6), -52.6 (86)
                    (99, 1.51 ns)
electrical          slew over 320 ps at 355, 163 and 154 pins (SS, TT,     286, 81 and 69 pins, 625.6 ps;
                    FF), worst 617.3 ps; capacitance passes                capacitance 25.3 fF at one pin
clocks              port skew 184.2 ps at SS (1,333 of 7,434), 159.8 at    138.3, 123.7, 113.9 ps; clock slew
                    TT, 145.3 at FF; clock slew 81.3 ps at 4 pins at TT    132.8 ps at 5 pins
routing             16 shorts, 28 rule markers                             29 shorts, 60 rule markers
drc                 29 markers on 137 of 684 windows (M5.AUX.3 24)         76 (``M5.AUX.3``)
lvs                 2 shorts                                               1 short
mutants             25 of 30 (bar 26)                                      25 of 30
==================  =====================================================  =====================================

Every other check passes: lock, size, design, structure, bench, equivalence, coverage, placement, crossings,
gate-level simulation, power, RTL, grid, parasitics, corners, exceptions, constraints, SDC, macros, static drop and
goals. The sign-off's setup endpoints at SS group as: 801 memory write-data pins (51.44 ns), 466 replay-engine row
registers (8.66 ns) and 160 ``replay_out_data`` registers (4.17 ns) from ``replay_out_ready``, 164 fault-intake lane
registers (7.57 ns), and 102 others (1.47 ns).

The project's own checks on the final database: scan flush PASS (24 chains), four-state reset on the final netlist
PASS (34 controls, 621 cycles), SLVT share PASS (1,671 of 98,214 standard cells, 1.7%), floorplan PASS, clock
arrival FAIL and listed: ``clk`` port registers up to 184.1 ps from the mean at SS with the final extraction (72.4
ps on the tree stage's placement estimates), register arrivals spread over 251.9 ps at SS.

Reading
-------

Against run 032 the route is cleaner (28 violations, in one place, against 60) and the worst setup path is 95 ps
better, but the total setup miss is six times larger, and port skew is worse. The setup total appears at the
global-route stage: its setup repair reached -32.9 ps (run 033) and -28.3 ps (run 034) on its own estimates, and
after the stage's hold repair (8 buffers in run 033, 1,951 here), legalisation and the second global route, run 033
read -94.4 ps and 2.22 ns and run 034 -133.4 ps and 23.38 ns, most of it on the memory write data, a path with no
hold cell on it. How the hold buffers and their legalisation lengthen that path was not read. Port skew is 72.4 ps
on the tree stage's estimates and 184.1 ps with the final extraction, so the fault intake's routed slice clock wires
are far longer than estimated. The next layout needs: the repair stage made to run through its hold repair on this
route, the skid's row decode of the replay buffer buffered as a tree (or registered a cycle earlier) with its launch
clock brought to the memories', the fault intake's slice clock trees balanced to the port budgets' reference on
routed parasitics, and the memories' read-data routes kept off the supply shapes over register file 0.

What was not run
----------------

The repair stage did not complete, so the final database is the route as it is. No ECO started from it, so
``pfs_eco`` has no layout, no layout sign-off and no views.

Views
-----

``make views REPAIR=0 THREADS=12`` wrote the abstract, the three timing models with their early models, GDS,
netlist, SPEF and SDCs, and ``make check-views`` passed: 172 sampled arcs at each corner within 0.00 ps of the
timer on the final netlist and SPEF, and the latest clock-to-output above the earliest by up to 36.5 ps at SS,
24.8 at TT and 19.1 at FF.

Late change: the cones on run 034's netlist
-------------------------------------------

``make eco-cones REPAIR=0 THREADS=12`` wrote the patched copy, its synthesis (85,640 cells, 16,594 flops) and the
two generic netlists, and ran ``eco/eco_cones.py`` against run 034's final netlist
(``build/pfs_eco/eco_cones.txt``):

==============================================  =========================  ==========================
Figure                                          Run 028 (run 026's         Run 034
                                                netlist)
==============================================  =========================  ==========================
flops whose structural key changed              2,736 (114 new)            2,504 (114 new)
same next state on 1,024 random patterns        2,525 of 2,622             2,244 of 2,390
explained flops, cut bits                       369, 81                    369, 81
load pins moved onto the cut, cut cells         178, 179                   184, 179
pins edited                                     366                        463
new cells                                       2,574                      2,767
start nets reused                               3,286                      3,024
==============================================  =========================  ==========================

The script ended without refusing the cut, so its proofs held for every explained flop. The ECO's placement,
route, repair, final stage and sign-off did not run: its route took more than a session in runs 027 and 028.
