Run 025: the flow from synthesis on a new machine, repair at global route, and the repair stage's third form
=============================================================================================================

Run 025 is ``make route THREADS=8`` from an empty build folder at the RTL of commit ``0c51285`` and the flow of this
run's commit: the build folder of runs 021 to 024 was lost with the machine, so every stage ran again. Figures come
from the stages' reports and logs and from the scratch timing sessions named below; ps at SS unless named.

Stages before global routing
----------------------------

Synthesis, floorplan, placement and the tree repeat run 021 exactly: placed WNS +3.2 ps with 88,864 cells, and
-10.6 ps (TNS -11.8 ps) with 96,493 cells after the tree, on placement parasitics. Stage times at 4 threads (the
tree at 8), from the stages' ``*_time.txt``:

==========  =========
Stage       Minutes
==========  =========
synthesis   2.2
floorplan   5.6
placement   17.4
tree        16.8
==========  =========

Global route
------------

Two changes to ``flow/grt.tcl``, each with its reason from earlier runs:

- M2 is derated by 0.45 and M3 by 0.5 (0.3 and 0.25 before), now in ``flow/grt_layers.tcl``, which the repair and
  ECO stages share. End-of-line keep-outs and shorts on M2 are the largest group of the router's first pass
  (14,901 of 61,679 in run 022), and with these settings the second and third passes of run 015d's window left
  38% and 45% fewer violations.
- Slew, capacitance, setup (margin 80 ps, sizing, threshold-voltage and pin swaps) and hold (margin 15 ps) are
  repaired on global-route parasitics before detailed routing: the extraction after routing read the worst paths
  70 to 80 ps slower than the global route (runs 021 to 023).

The first form of the repair took the global router as the resizer's parasitics source. ``repair_design`` then
sent the router into its maze search of the congested regions for each repeater it made (the stack, read with
gdb: ``RepairDesign::makeRepeater`` → ``EstimateParasitics::ensureWireParasitic`` →
``GlobalRouter::updateDirtyRoutes`` → ``FastRouteCore::mazeRouteMSMD``) and had repaired no net after 10 minutes
(run 007 stalled the same way). It was stopped. The form that ran keeps the global-route parasitics of unchanged
nets, times the nets that the repair changes on placement estimates (``est::set_parasitics_src placement``),
legalises, and routes the whole design globally again. Run 025a is that form with hold repair as well (margin
15 ps); from its ``grt.txt`` and stage log:

================================  ============  ========================
Global route (run 025a)           Before        After repair
================================  ============  ========================
overflow (router's total)         34            63 (M4 31, M6 30, M5 2)
SS setup WNS, ``scan_en`` low     -138.9        -153.5
SS setup TNS                      -26,931       -16,169
FF setup WNS                      +130.5        +54.5
SS hold WNS                       -112.6        -61.0
FF hold WNS                       -86.0         -49.0
wire                              1,934,169 um  1,952,696 um
================================  ============  ========================

The first global route took 14.5 minutes (12.4 in the router) and the stage 41.3 minutes, 23.2 of them in the
repair and the second route. The repairs: ``repair_design`` inserted 313 buffers and resized 57 cells (274 slew
violations) in 39 seconds; setup repair resized 1,216 cells (585 up, 631 threshold-voltage swaps) and swapped
pins on 41, reporting +22.5 ps on its mixed parasitics; hold repair found 3,343 endpoints, resized 130 cells and
stopped at -64.8 ps (RSZ-0064). Its summary line reads 9 hold buffers, but the database holds 2,989 new hold cells
(2,982 ``HB4xp67`` and 7 ``BUFx2``, all RVT), counted by comparing the tree's and this stage's databases, so that
the design now has 7,620 hold cells against the tree's 4,631. That is far above the plan's aim of about 3,000.

So the repair took the total negative slack down by 40% and hold by half, but the worst setup path got worse by
14.6 ps: the repair judged changed nets on placement estimates, which the second global route then lengthened.
Before the repair the derating of M2 and M3 had already cost about 34 ps against run 022's -104.8 ps at global
route (2.5% more wire in run 015d's trial, 1.93 against 1.86 m here).

A scratch timing session on run 025a's database (global-route parasitics, ``scan_en`` low) groups the failing
endpoints:

====================================================  =====  =========
Endpoints (run 025a, global route)                    Count  Worst ps
====================================================  =====  =========
replay-buffer memories, write data                    178    -153.5
waiter register files, write data                     45     -153.3
waiter register files, write mask                     79     -130.1
replay-buffer memories, address                       25     -121.5
replay-engine read-slice status registers             3      -100.3
replay-engine beat-slice hold registers               15     -91.8
others (9 groups)                                     24     -69.2
====================================================  =====  =========

The worst path, from ``u_replay_buffer.skid_row_valid_reg`` to memory 8's ``wd_in[10]``, spends 128.7 ps in one
wire (386 ps of slew into ``wire37479``, driven by an ``INVx5`` into 37 fF) and 65.6 ps in the last wire to the
memory pin, and the memory's clock arrives 123 ps ahead of the launching register's. The worst register-file path
runs through a hold cell that this stage's hold repair had just inserted (``hold52444``, ``HB4xp67`` in RVT,
159.6 ps; it is not in the tree's database) on a net that also feeds setup-critical loads, and an RVT ``AND3x2`` into 20 fF (134.9 ps). Detailed routing of run 025a was started and stopped
during pin access, and hold repair was taken out of the stage (run 025b, below): it cost 2,989 cells and put a
delay cell into a path that now fails setup, while hold is repaired after the tree and again on the routed
database.

The repair stage's third form
-----------------------------

``flow/repair.tcl`` is rewritten from run 024's findings; it has not yet run:

- The kit's LVT, RVT and SLVT cells have one layout apart from the implant layers (all 212 macros of the three
  LEFs compared with the implant layer names taken out), so a threshold-voltage swap changes no pin, placement
  or wire, and the route's extraction still holds. Setup is repaired first by such swaps alone, in up to three
  rounds; after each round the route's SPEF is read again, so that each round is judged on extracted parasitics,
  not on the global routes that the resizer takes for the nets it touched (150 ps kinder in run 024).
- Sizing and pin swaps run only if setup still fails after the swaps.
- Hold is repaired by the resizer in both modes, and each endpoint that it leaves gets up to three delay cells
  (``HB4xp67`` RVT) at the pin while the pin's setup slack in both modes stays above 100 ps (run 023's leftover
  was a scan input with 303.6 ps of setup slack).
- Only new and resized cells are legalised, and only nets whose pins changed or that touch a new or resized cell
  lose their wires. The neighbours' nets of run 024 (3,544 cells) are no longer routed again; a DRT-1231 stop
  starts a new round with the named cell's nets unwired.
- The stage's own figures were multiplied by 1e12 where the timer already gives ps; fixed.

Run 025b: the repair without hold
---------------------------------

``make route THREADS=8`` with hold repair taken out of the global-route stage. The stage took 28.0 minutes, 13.7 of
them in the repair and the second route; the first route gives run 025a's figures exactly. From ``grt.txt``:

================================  ============  ============
Global route (run 025b)           Before        After repair
================================  ============  ============
overflow places (report entries)  4             12
SS setup WNS, ``scan_en`` low     -138.9        -216.9
SS setup TNS                      -26,931       -1,172
FF setup WNS                      +130.5        -55.0
SS hold WNS                       -112.6        -52.3
FF hold WNS                       -86.0         -57.6
hold cells                        4,631         4,631
================================  ============  ============

Total negative slack fell by 96% and the memory write paths now meet (-0.6 ps at worst); 22 endpoints fail
(a scratch timing session on the stage's database):

====================================================  =====  =========
Endpoints (run 025b, global route)                    Count  Worst ps
====================================================  =====  =========
replay-engine read-slice status registers             3      -216.9
``in_flight_clear_mask`` registers                    2      -107.6
waiter tracker ``open_pages`` registers               13     -80.1
others (4 groups)                                     4      -14.9
====================================================  =====  =========

The worst path starts at memory 0's ``rd_out[50]`` and spends 502.9 ps in its first net. The memory's pins lie on
its west edge at x = 18.9 um and the net's loads near x = 220 um; the second global route took it down to the
core's south edge and along M2 for 193.8 um. The guides of 96 nets hold more than 50 um of M2, 24 more than
100 um, and the longest are all replay-buffer read-data nets (memories 0, 1, 2, 3, 14 and 15, 120 to 194 um of
M2 each). A long net on the lowest, most resistive signal layer is the cause; the repair itself met these paths
on placement estimates.

Run 025b's detailed route (8 threads, 21 passes) went on on this global route. The router's count after each pass,
from the route log (pin access 5.2 minutes before pass 0), against run 023:

=====  ==================  ==========  ==================
Pass   Violations (025b)   Minutes     Violations (023)
=====  ==================  ==========  ==================
0      50,962              49.2        61,679
1      12,011              52.4        18,843
2      9,760               44.9        16,075
3      615                 23.7        2,055
4      174                 3.7         1,080
5      92                  1.1         871
8      21                  9.5         626
11     5                   6.4         309
13     1                   2.8         192
20     1                   0.7         37
=====  ==================  ==========  ==================

The stage took 237.8 minutes of detailed routing (268.9 for run 023), with a peak of 43.9 GB, and ended with one
violation. The passes before the fourth take about as long as run 023's and leave far fewer violations; most of the
time saved is in the passes after it. From ``route.txt``, on the platform's extraction:

=====================  ==================  ==================
Routed (``scan_en``    Run 025b            Run 023
low for setup)
=====================  ==================  ==================
SS setup WNS, TNS      -144.3 ps, -2.9 ns  -174.7 ps, -46.9 ns
FF setup WNS           +69.2 ps            +80.8 ps
SS hold WNS, TNS       -61.0 ps, -1.8 ns   -71.3 ps, -0.7 ns
FF hold WNS, TNS       -62.8 ps, -12.8 ns  -57.6 ps, -5.3 ns
=====================  ==================  ==================

Setup after routing is 72.6 ps better than at global route (-216.9 ps), and its total is a sixteenth of run 023's.
Hold is worse in total (-12.8 ns at FF against -5.3), with both modes timed together here and no hold repair since
the tree.
The failing endpoints after routing have not been grouped yet, and the repair stage has not run on this database:
the session ended first.

Global-route trials on run 025b's repaired netlist
--------------------------------------------------

Two scratch sessions (4 threads, beside run 025b's detailed route) routed run 025b's ``5_1_grt.odb`` globally
again, with the flow's capacities and one change each, and timed it on global-route parasitics (``scan_en`` low):

=========================================  ==========  ==========  ==========  ==============  ========
Trial (run 025)                            SS WNS ps   SS TNS ps   FF WNS ps   Nets with over  Overflow
                                                                               100 um of M2    (total)
=========================================  ==========  ==========  ==========  ==============  ========
025b, the stage's own second route         -216.9      -1,172      -55.0       24              49
c: ``-resistance_aware``                   -175.9      -3,539      -20.1       24              7
d: margin strips closed to M2 to M4        -173.0      -488        -18.8       10              68
e: margin strips closed to M2              -84.9       -1,442      +124.2      13              70
=========================================  ==========  ==========  ==========  ==============  ========

The resistance-aware layer assignment leaves the long M2 runs in place. Closing the strips between the die edge
and the core (``set_global_routing_region_adjustment`` of 1.0 on M2 and M3 on every side and on M4 on the north
and south sides, whose pins are on M5) meets the read-slice paths and leaves 15 failing endpoints:
``page_req_valid`` (-173.0 ps, one endpoint), replay-buffer write data (2, -51.5), ``open_pages`` (5, -42.8),
register-file write mask and data (7, -32.9) and one clock-gate enable (-10.4). The ``page_req_valid`` path loses
186.1 ps in one net, from a repeater at (262.8, 91.5) um to one at (195.2, 48.6) um in a channel between two
replay-buffer memories: 110 um apart, routed in 286 um of guides that step through the channel on M2 and M3. The
port is on the south edge below the memory row, and with M3 and M4 closed in the south strip its nets must cross
the row through those channels.

Trial e closes only M2 in the strips. It leaves 85 failing endpoints, the worst -84.9 ps at ``open_pages``
registers (17 endpoints), then replay-buffer addresses (14, -41.9), register-file write masks (13, -41.6) and
``in_flight`` registers (21, -22.4); ``page_req_valid`` and the read-slice paths meet or miss by under 15 ps.
Trial e's form is taken into ``flow/grt_layers.tcl``: its worst slack is half of d's, and what it leaves is a
spread of small misses for threshold-voltage swaps rather than single long wires, which swaps cannot mend. Each
trial is one global route; routes of one netlist differ from run to run by tens of ps (025b's own second route
and trial c differ by 41 ps with only the layer assignment changed), so these figures rank settings only roughly.
Run 025b's detailed route went on with its own global route; trial e's setting takes effect from the next run of
the global-route stage.

Memory timing on trial e's route
--------------------------------

A scratch session on trial e's database (global-route parasitics, ``scan_en`` low) took, for each memory, the worst
setup slack into its inputs and out of its read data at SS, and the worst hold slack into its inputs at FF:

- replay-buffer memories: inputs -41.9 to +158.3 ps (10 of 17 below zero), read data -13.1 (memory 2) to
  +670.9 ps (14 of 17 above +119 ps), input hold -23.0 to +57.2 ps (7 below zero);
- waiter register files: inputs -41.6 to -10.4 ps (all six below zero), read data +97.1 to +204.8 ps, input hold
  -8.2 to +30.3 ps (4 below zero).

So most memories have 100 ps or more to spare on their read side while their write side misses by tens of ps, and
their inputs hold by only a few ps at FF. Clocking such a memory later by the smaller of half its read-side margin
and its write-side miss, with delay cells on the inputs that then miss hold, would trade the two sides; this is
the tree stage's work and is not done yet.

ECO: which flops the first step flags
-------------------------------------

The ECO's start database went with the machine, so the ECO has not run again. Its first step (changed flops, on the
generic netlists of the frozen and patched RTL, ``eco/eco_cones.py``) needs no database and was run alone: it flags
the same 3,105 flops (114 new) as in run 024. Grouped by register:

===========================================  =====
Register (run 025, ECO step 1)               Flops
===========================================  =====
``u_waiter_tracker.open_pages``              1,536
``u_replay_engine.entry_state``              512
``u_page_table.refs``                        252
``u_page_request.hold_state``                185
``u_page_request.load_state``                185
``slot_status``                              96
``u_page_table.state_held``                  64
33 other registers                           275
===========================================  =====

2,271 of them (73%) lie outside the two units that the patch changes: their next-state cones read the page table's
answer handling through combinational logic, so their structural keys change. Whether each of their next-state
functions really changes, or only its structure, is not checked here; a flop flagged without a change of function
only adds cells that the second step then has to prove or copy.
