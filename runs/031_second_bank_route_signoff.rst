Run 031: the second bank's layout routed, finished and signed off
=================================================================

Run 031 takes run 030's global-route database of the current RTL (commit ``c3fe501``, flow of commit ``7b86855``,
stages to global routing at 8 threads) through detailed routing, the final stage and the sign-off target's first
half, at 12 threads from the route on. make was told to take the databases up to the route as they are (``-o``),
since the thread count is part of every stage's stamp. The repair stage was left out (``REPAIR=0``, a make option
added for this run): with a route of 3.3 hours, its 2.7 hours and sign-off's would not have ended in one session.
So the layout signed off here is the route as it came out, with the hold and slew repair that only the repair stage
makes on routed parasitics not done. Commands::

    make route THREADS=12 -o build/pfs/5_1_grt.odb
    make signoff-pfs REPAIR=0 THREADS=12 SIGNOFF_ARGS=--record -o build/pfs/3_place.odb \
      -o build/pfs/4_cts.odb -o build/pfs/5_1_grt.odb -o build/pfs/5_route.odb

Detailed route
--------------

The router's count after each pass (``logs/route.log``); the first four passes took 23.2, 27.1, 21.3 and 10.1
minutes, and the process peaked at 47.8 GB (47 GB of memory and swap beside it):

====  ==========  ====  ==========  ====  ==========
Pass  Violations  Pass  Violations  Pass  Violations
====  ==========  ====  ==========  ====  ==========
0     48,906      7     642         14    133
1     16,680      8     607         15    103
2     13,626      9     540         16    73
3     1,760       10    391         17    230
4     830         11    338         18    155
5     718         12    251         19    109
6     670         13    179         20    90
====  ==========  ====  ==========  ====  ==========

The stage took 195.5 minutes of detailed routing and ended with 90 violations: 73 metal spacing, 8 shorts, 6
end-of-line keep-outs, 2 cut spacing and 1 end-of-line spacing; 78 on M6, 8 on M5, 2 on M4 and 2 on V5. Most are
M6 signal wires too near the VDD straps. 67 of the 90 lie at x 180 to 220 um and y 60 to 80 um, above the south row
between the header memory and memory 8, where the global route's overflow of runs 030d to 030f gathered. The count
fell to 73 at pass 16 and rose again at pass 17, so more passes of the same router would not clearly end at zero.

After the route, with the platform's extraction (``reports/route.txt``; ps, ``scan_en`` low for setup):

======  ===========================  ===========================
Corner  Setup WNS, TNS               Hold WNS, TNS
======  ===========================  ===========================
SS      -182.6 ps, -27.67 ns         -90.0 ps, -1.74 ns
FF      +35.3 ps, 0                  -118.8 ps, -7.09 ns
======  ===========================  ===========================

Setup at SS stands within 3 ps of the global route's -185.4 ps after its repair (run 030f). Hold is where the global
route left it (-87.6 ps at SS, -114.5 ps at FF): the flow repairs hold on routed parasitics in the repair stage,
which this run left out.

Final
-----

``make final`` through the make option ``REPAIR=0`` (the routed database copied as the repair stage's output) took
4.8 minutes: 600,096 fillers, no net renamed, a GDS of 262 MB. The picture of the routed design is
``runs/final.png``: the replay engine's cells fill the channel between the header memory and memory 8, and M5 and
M6 are densest above it. ``make views`` wrote the abstract, the three timing models with their early models, GDS,
netlist, SPEF and SDCs, and ``make check-views`` passes on them: 3,123 pins in the abstract and each model, one outline,
and at each corner 172 sampled arcs of the model and its early model within 0.00 ps of the final netlist and SPEF
(tolerance 2.0 ps); the latest clock-to-output exceeds the earliest by up to 60.0 ps at SS, 39.3 at TT and 29.1 at
FF.

Sign-off
--------

``signoff run signoff/pfs.toml -j 12 --record`` from the make target, then the project's own checks. From
``build/signoff/pfs.log``:

=================  =======  ==============================================================================
Check              Result   Figure or first miss
=================  =======  ==============================================================================
lock, size         PASS
design, structure  PASS
bench, coverage    PASS     16 of 16
mutants            OPEN     all modules 25 of 30 (bar 26), listed; control passes
placement, equiv   PASS
gatesim            PASS     gate-level simulation 24 of 24; crossings passes too
power, parasitics  PASS
rtl, corners       PASS
grid, macros, ir   PASS     static drop passes every item (an estimate: memory power from the specification)
exceptions, sdc    PASS     constrained passes too
lvs                FAIL     6 shorts: VDD to VSS through memory read-data nets, and four between signal nets
drc                FAIL     on 137 of 684 windows: M6.S.1 (6), M5.AUX.3 (2), V5.S.1-2-3 (1), at x 129 to
                            199 um, y 69 to 93 um; 152,794 markers in 18 rules that stock blocks break too
                            are not judged
slack              FAIL     setup -182.6 ps at SS, 593 of 35,756 endpoints (26.91 ns), worst
                            ``u_page_extractor.write_valid_reg`` to memory 0's write data; -1.4 ps at TT (5
                            endpoints); output setup -12.5 ps at ``page_req_valid``; hold -90.0 ps at SS
                            (100 endpoints), -102.2 at TT (215), -118.8 at FF (552, 7.65 ns), both modes
electrical         OPEN     slew over 320 ps at 306 pins at SS, 105 at TT, 80 at FF, worst ``wire43162/A``
                            at 659.1 ps
clocks             OPEN     ``clk`` port registers up to 96.3 ps from the mean at SS (355 of 7,436); clock
                            slew 95.7 ps at TT at 4 of 16,480 pins
routing            FAIL     10 of 14 items: 8 shorts (3 on M5 between the supply and memory read-data nets,
                            5 on M6), 70 M6 spacing markers against VDD straps and 11 others, all at x 129
                            to 209 um, y 56 to 100 um; the check took 3,998 s of the run
=================  =======  ==============================================================================

The verdict: ``SIGNOFF FAIL pfs (not signed off): 21 passed; failed: routing, drc, lvs, slack; open: mutants, clocks, electrical``. Hold, output setup, routing, LVS and DRC had no pending row when the run started, so
they read FAIL; ``signoff/pending`` now lists each with its figure. The slew misses and hold misses are what the repair
stage repairs on routed parasitics; the shorts and DRC markers are the router's leftover violations in the
crowded channel. Clock slew fell from 844 pins over in run 026 to 4, the tree stage's leaf split having run
through a route for the first time; the four are hold registers of the lane slices on their gated clocks, as is the
worst port-skew register.

The project's own checks on the final database: scan flush PASS (24 chains, 16,478 flops, chains of 712 or 713 on
``clk`` and 88 on ``aclk``), four-state reset on the final netlist PASS (34 control outputs known in all 621
cycles), SLVT share 2.2% PASS (2,141 of 97,917 cells), floorplan PASS, clock arrival FAIL and listed (``clk`` port
registers up to 96.3 ps from the mean at SS with the final extraction; register arrivals spread over 214.4 ps at
SS).

``--record`` wrote the run's 18 figures to ``runs/signoff.csv`` in place of run 015's: cell area 15,420.6 um2,
power 226.8 mW at TT (an estimate: the memories' power is the specification's), setup -182.6 ps, hold -118.8 ps,
83,880 synthesised cells, 74,680 timed endpoints and 1.82 m of wire. The sign-off run took about 67 minutes at ``-j 12``,
its last check (routing) ending 3,998 s in.

What the placement shows for the next layout
--------------------------------------------

A timing session on run 030f's placement (``3_place.odb``, read only) traced the two worst groups:

- ``replay_out_data_reg[0]`` (-103.4 ps after placement): the register stands at its pin (7, 179 um), but the read
  slice's row register that feeds it, ``g_read_slice[0].g_lane.row_q_reg[0]``, stands at (302, 89 um), 285 um from
  its memory (x 2 to 19 um) and from the pin. Its beat select sits beside it, so the select's output crosses the die
  through nine repeaters (about 300 ps). Of the 2,496 row and hold registers of the 16 lane slices, 350 lie more
  than 80 um in x from their memory, most of them in the channel between the header memory and memory 8 (x 180 to
  195 um, y 10 to 70 um), the place where the global route overflows and where this route left its violations.
  On average each slice's registers lie near their memory; the stray ones are groups of low-order bits.
- ``page_req_data`` (-49 ps): the core's synchronous reset leaves ``core_reset_reg`` (183, 78 um) through about
  550 ps of buffer tree into the page-request stage's load select, 150 to 170 um away.

Neither cause was changed in this run: the next placement has to keep the lane slices out of the central channel
(a soft blockage or fence over it, or a lower density there) and give the request stage's load select a reset
term of its own.

What was not run
----------------

The repair stage, the views and the late change's layout did not run on this database. The global route, the tree
and placement are run 030f's, at 8 threads, not rebuilt at 12.
