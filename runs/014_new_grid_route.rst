Run 014: the new supply grid routed, and its sign-off
=====================================================

Run 014 took the current RTL (commit ``decb40c``) with the flow and supply grid of commit ``7fe2eeb`` (the grid of
``89c6102``) through every stage: ``make final THREADS=8 ROUTE_PASSES=1``, then ``make signoff THREADS=8
ROUTE_PASSES=1 SIGNOFF_ARGS=--record``. Figures from the stage reports of this run:

===========================  ===============================================================================
Stage                        Result
===========================  ===============================================================================
synthesis                    78,276 cells, 16,029 flip-flops, 23 macros, 34,538 um2 (57 s)
placement                    WNS -122.7 ps, TNS -8.8 ns at SS, 81,884 cells, 59% (the same as run 012)
clock tree                   WNS -224.9 ps at SS (placement parasitics), 90,508 cells, SLVT 0.7%
global routing               5.3 min; overflow 41 (M4 12, M6 26, M2 1, M5 2); SS setup -267.0 ps, hold
                             -52.2 ps; FF setup -167.3 ps, hold -74.8 ps
detailed routing, 1 pass     27.4 min at 8 threads, peak 42 GB; 53,237 violations (76,842 in run 011d);
                             5,632 hold cells
after routing (extracted)    SS setup -321.9 ps, hold -65.0 ps; FF setup -33.6 ps, hold -67.9 ps
final                        645,666 fillers, GDS of 248 MB, 4.1 min
===========================  ===============================================================================

The grid of ``89c6102`` cut the router's violations after one pass by 31% and its time from 83 to 27 minutes
against run 011d (older RTL, old grid). The first pass's violations by layer:

::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0    718      0    476      0    438      0     21      0
  EOL                  0      0   3370      0    906      0    796      0    895      0    227      0      7
  Metal Spacing       60      0   1472      0   2574      0   1357      0   1419      0   4289      0    134
  Short                0      1   5228    228   4805     47   1744    386    374    731    487     38     44
  eolKeepOut           0      0  15307      0   2878      0   4631      0   4353      0   1195      0    100

Sign-off of run 014
-------------------

``SIGNOFF OPEN``: 21 checks passed, and routing, ir, drc, lvs, slack, clocks and electrical failed, each on the
pending list with its figure (signoff/pending). Structure passes now that the AXI response and address bits are
listed with their reasons. ``--record`` wrote runs/signoff.csv.

=================  =======  ==============================================================================
Check              Result   Figure or first miss
=================  =======  ==============================================================================
lock, design       PASS
size, structure    PASS
bench              PASS     16 of 16
coverage           PASS
mutants            PASS     survivors 3, 29 and 94 as in the verification plan
gatesim            PASS     24 of 24
equiv, rtl         PASS
crossings          PASS
placement          PASS
macros, grid       PASS
power              PASS     219.8 mW (estimate: memories from Liberty and the specification's figures)
corners            PASS
parasitics         PASS
exceptions         PASS
constrained        PASS     19 of 19
sdc                PASS     23 of 23
goals              PASS
routing            FAIL     43 of 47 rule groups, from the wires of one routing pass (cut shorts on V4: 369)
ir                 FAIL     14.6% on VDD, 16.2% on VSS, at the waiter register files (limit 3%)
drc                FAIL     24 of 27 rule groups beyond those that stock blocks break
lvs                FAIL     2,889 shorts
slack              FAIL     setup -313 ps at SS (replay_out_ready to a replay-engine read-slice clock-gate
                            enable), -136 ps at TT, -40 ps at FF; output page_req_data[8] -65 ps at SS; hold
                            -38 ps at SS, -44 ps at TT
clocks             FAIL     clk port registers up to 104 ps from the mean (limit 50); clock slew 371 ps at
                            TT (limit 60) at 2,096 clock pins
electrical         FAIL     input-buffer slew up to 0.79 ns at SS (limit 0.32), 2,400 pins; 24.0 fF on one
                            hold buffer (limit 23.0)
=================  =======  ==============================================================================

The project's own checks after it (scripts/own_checks.sh) on the final database: scan flush PASS, four-state reset
on the final netlist PASS (34 control outputs known in all 621 cycles), SLVT share 0.7% PASS, floorplan and scan
targets PASS (24 chains, clk chains of 693, aclk chain of 88), clock arrival FAIL (clk port registers 103.9 ps from
the mean at SS, extracted parasitics), listed in signoff/pending.

The drop moved from the memories (run 011d, old grid) to the waiter register files in the middle of the band, and
it rose; this has not been analysed yet. The timing figures rest on wires of one routing pass and on the memories'
typical-only model, so they are estimates.

Placement trial: timing-driven global placement
-----------------------------------------------

Global placement with timing-driven net weights (two reweights, at overflows of 0.64 and 0.30, resizing kept
virtual, and the scan enable left untouched) ran in about two minutes on the current RTL and placed at WNS -94.0 ps
and TNS -7.4 ns (run 014a, against -122.7 ps and -8.8 ns). Its worst families: the request unit's
``load_state`` from ``queued_fresh`` (-94 ps), the waiter counters (-75 ps), ``hold_state`` (-72 ps) and the page
table's registered match (-64 ps). The worst path starts at an ``SDFHx1`` scan flip-flop driving 20 fF with a slew
of 257 ps, which the flow cannot size up because every ``SDF*`` cell is set as don't-use. The trial is not yet in the
flow; it has not been taken past placement.
