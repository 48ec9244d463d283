Run 026: the repair stage on run 025b's routed database, the final stage, and sign-off
=======================================================================================

Run 026 runs the repair stage (``make repair THREADS=8``, ``flow/repair.tcl`` of commit ``ec252ff``) on run 025b's
routed database and its extraction, then ``make final`` and the sign-off target's first half (``make
signoff-pfs``). The stages before it were not run again: make was told to take run 025b's global-route and route
databases as they are (``-o``), since ``flow/grt_layers.tcl`` has changed since (M2 closed in the die-edge strips)
and a new route takes about five hours. Commit ``64ca383`` then moved the stage's detailed-route loop unchanged
into ``flow/reroute.tcl``, which the ECO shares. Figures come from ``reports/repair.txt``, the stage log and the
scratch timing sessions named below; ps at SS with ``scan_en`` low unless named.

The stage's changes in this run
-------------------------------

A first start of the third form (commit ``3f7802d``) was stopped in its delay-cell step after 34 minutes: each
endpoint's check switched the case analysis four times, and each switch times the whole design again (about 20
seconds here). Before it was stopped it gave the same figures as the run below through its sizing round (with a
third threshold-voltage round that swapped nothing); its hold repair, with no slew step before it, found 1,511
endpoints and reported 536 buffers. Two scratch sessions on run 025b's database then found that the route
leaves 175 load pins above Liberty's 320 ps slew limit at SS (up to 716 ps, at replay-buffer lane flops), which
the threshold-voltage swaps cannot touch, and that ``repair_design`` on placement estimates, with the route's
extraction kept for every other net, repairs 105 of them in 1.5 minutes without a crash. So:

- a slew step after the setup rounds: ``repair_design`` (margins 10%) on placement estimates, then a buffer
  (``BUFx4f``, LVT) halfway between the driver and the loads of each net whose loads are still above the limit;
- the delay-cell step in up to three rounds, each switching the case analysis four times;
- the threshold-voltage rounds end when a round gains less than 1 ps.

Repair
------

============================================  ===========================================================
Step                                          Result (stage log)
============================================  ===========================================================
global route                                  0 nets (every net has wires), 0.4 minutes
threshold-voltage round 1                     272 endpoints; 233 cells swapped; -144.3 to -94.7 ps
threshold-voltage round 2                     no cell swapped, -94.7 ps: the swaps end
sizing and pin swaps                          21 endpoints; 36 cells up-sized, 8 pin swaps; -8.6 ps on the
                                              resizer's parasitics (3 endpoints)
slew                                          105 nets: 95 buffers, 6 cells resized; 13 buffers halfway
                                              along nets; no load above the limit on the resizer's estimates
hold, functional mode                         1,562 endpoints; -26.1 ps left (``buffer_lanes_reg[177]/D``)
hold, shift mode                              1 endpoint (``skid_hit_reg[4]/SI``, -15.7 ps)
delay cells                                   rounds of 45, 6 and 1 endpoints: 49 cells; 1 endpoint left,
                                              ``g_beat_slice[4].g_lane.hold_q_reg[0]/SI`` (-0.2 ps, its setup
                                              slack 93.9 ps, under the step's 100)
legalisation                                  new and resized cells only
nets routed again                             2,843 (global route: 3,412 nets without wires)
============================================  ===========================================================

The resizer's hold summary reads 222 hold buffers. Comparing the instance lists of the two databases (a scratch
session) gives 1,426 new cells: 1,259 ``HB4xp67`` and 10 ``BUFx2`` from hold repair, 49 delay cells, 95 slew
buffers (``wire*`` and ``load_slew*``) and 13 halfway buffers. With the tree's 4,631, the design now has 5,949
hold cells, against the plan's aim of about 3,000. As in run 025a, the hold summary line undercounts the cells that
hold repair inserts.

Detailed routing continued from the saved wires in one round (no DRT-1231 stop). Its passes, from the stage log:

====  ==========  =======  ==========
Pass  Violations  Minutes  Peak
====  ==========  =======  ==========
0     18,719      43.2     46.7 GB
1     1,170       42.1     46.7 GB
2     746         7.7      46.7 GB
3     45          3.6      46.7 GB
4     16          2.9      46.7 GB
5     15          1.4      46.7 GB
6     15          0.7      46.7 GB
7     0           5.9      46.7 GB
====  ==========  =======  ==========

The first pass again goes through the whole die, and its violations come from the new cells and the wires already
there. The process held 48.9 GB at its peak with 6.5 GB in swap (47 GB of memory). The stage took 163.0 minutes:
37 before the detailed router, 118 in it, and 8 for extraction and figures.

Timing before and after (``reports/repair.txt``, the flow's extraction at each corner before and after):

==================  ===============  ===============  ==============  ==============
Mode, corner        Setup WNS, TNS   after            Hold WNS, TNS   after
==================  ===============  ===============  ==============  ==============
func SS             -144.3, -2,917   -198.0, -9,711   -51.9, -1,510   +5.8, 0
func TT             +13.7, 0         +35.9, 0         -50.0, -3,684   +3.0, 0
func FF             +69.2, 0         +94.8, 0         -62.8, -12,209  -2.8, -5.4
shift SS                                              -2.4, -3.0      +18.7, 0
shift TT                                              -14.5, -228     +14.1, 0
shift FF                                              -28.9, -2,558   +4.7, 0
==================  ===============  ===============  ==============  ==============

Hold is repaired to -2.8 ps at FF in functional mode (TNS -5.4 ps) and met in shift mode. Setup at SS got worse.
A scratch timing session on the repaired database groups the 339 failing endpoints:

====================================================  =====  =========  ========================================
Endpoints (run 026, after repair)                     Count  Worst ps   Worst path starts at
====================================================  =====  =========  ========================================
fault-intake lane registers (``buffer_lanes``)        55     -198.0     ``fault_in_data[269]``
return-bus west stage                                 62     -160.1     ``return_bus_in[184]``
``in_flight_clear_mask``                              1      -134.8     ``core_reset_reg``
waiter tracker ``open_pages``                         108    -86.3      ``incoming_file_held_reg[1]``
waiter register files, write mask                     35     -68.3      ``place_bit_reg[10]``
waiter register files, write data                     25     -55.7      ``place_bit_reg[10]``
page-table registered match                           2      -40.8      ``lookup_next_key_reg[36]``
replay-buffer memories, write data                    43     -21.2      ``skid_row_valid_reg``
replay-engine read-slice status registers             3      -20.9      memory 0 ``rd_out[50]``
others (3 groups)                                     5      -23.1
====================================================  =====  =========  ========================================

The two largest groups are new: input-port paths whose hold was repaired. The worst runs from
``fault_in_data[269]`` through two hold cells of the tree stage and its port buffer into ``hold52129``, an
``HB4xp67`` that this stage's hold repair put in front of two lane flops 768 lanes apart: it drives 17.1 fF with
401.8 ps of slew and 324.6 ps of delay. Hold repair ran after the slew step had set the resizer to placement
estimates, so it judged the setup cost of each delay cell on an estimate of the new net, far shorter than the
routed one. The read-slice status registers (-94.7 before) and the memory-read net along M2 improved with the
sizing round.

The cause of the setup loss is the step order and the parasitics source of hold repair, not the router. The next
form of the stage repairs hold on global-route parasitics of the new nets and with a setup margin
(``repair_timing -hold -setup_margin``), so that a delay cell is refused where the routed net would break setup.
It has not run: a repair stage takes about 2.7 hours here.

Final
-----

``make final`` (fill, checks, netlist, extraction, GDS and picture) took 8.0 minutes: 610,623 fillers, no net
renamed, a GDS of 253 MB. The picture of the routed design is ``runs/final.png``.

Sign-off of run 026's final database
------------------------------------

``make signoff-pfs`` (the sign-off command at ``-j 8``, then the project's own checks), started with ``-o`` on the
stages above, so it is no figure of record from a clean checkout. This is the first sign-off run on the current
RTL and flow; the last one before it was run 015's. From ``build/signoff/pfs.log``:

=================  =======  ==============================================================================
Check              Result   Figure or first miss
=================  =======  ==============================================================================
lock, size         PASS
design, structure  PASS
bench, coverage    PASS     16 of 16
mutants, rtl       PASS
placement, equiv   PASS
crossings, grid    PASS
gatesim            PASS     24 of 24
macros, corners    PASS
parasitics, power  PASS
exceptions         PASS
constrained, sdc   PASS     19 of 19, 23 of 23
lvs                FAIL     every item passes; the stale pending row for shorts fails (removed since)
drc                FAIL     every item passes; the stale pending row for rule groups fails (removed since)
ir                 FAIL     every item passes; the stale pending row for drop fails (removed since)
slack              FAIL     setup -214.7 ps at SS, ``fault_in_data[269]`` to ``buffer_lanes_reg[1037]``, 423
                            of 34,791 endpoints (12.27 ns in all); hold and output setup pass, their stale
                            pending rows fail (removed since)
electrical         OPEN     slew over 320 ps at 114 pins at SS (worst 614.7 ps at the input of a delay cell
                            of the repair stage), 28 at TT, 20 at FF; one output at 24.4 fF (limit 23.04)
clocks             OPEN     clk port registers up to 78.2 ps from the mean at SS (limit 50), 184 of 7,467;
                            clock slew 252.5 ps at TT (limit 60) at 844 of 16,012 clock pins
=================  =======  ==============================================================================

The routing check (6,238 s into the run) also passes every item, and fails only on its stale pending row (removed
since). The verdict: ``SIGNOFF FAIL pfs (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack,
record; open: clocks, electrical``. The ``record`` check compares with run 015's recorded figures, since this run
was not started with ``--record``: cell area 15,106 against 14,116 um2, hold +4.0 ps against -139.3 ps, power
224.55 against 220.01 mW, and two more. So LVS, DRC, routing and static drop are clean on the current design, and
hold passes at every corner in both modes; setup, electrical and the two clock items are the open classes.

The project's own checks on the final database: scan flush PASS (16,010 flops in 24 chains), four-state reset on
the final netlist PASS (34 control outputs known in all 621 cycles), SLVT share 1.9% PASS, floorplan PASS, clock
arrival FAIL (listed in signoff/pending; the sign-off clocks check reads 78.2 ps at SS).

The electrical misses come from the repair stage's order: its delay cells, put in front of a pin, take the
pin's long net as their input, and the slew step ran before them. Port skew grew from 44.7 ps after the tree to
78.2 ps: the worst register, ``g_beat_slice[4].g_lane.hold_q_reg[0]``, is the scan input that needed delay cells.
Clock slew of 252.5 ps at TT at 844 pins stands on a route finished to 0 violations, so it is the tree's own
wires and drives, to be fixed in the tree stage (gated branches and drive strengths).
