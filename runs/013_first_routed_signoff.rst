Detailed routing trials, and the first routed database through sign-off
=======================================================================

Run 011c's first pass of detailed routing took 56 minutes at 8 threads and left 74,953 violations, and the supply
grid's via stacks were the first suspect. To judge that and the global router's settings without a full pass, the
database of run 011c after global routing was cut down to a window of 80 x 90 um (x 120 to 200 um, y 60 to 150 um)
with a scratch script outside the repository: every instance outside the window and every net left with fewer than
two pins was removed, which left 13,768 instances and 13,029 nets. The window holds the central channel, the six
register files, the pin edges of four memories and the densest logic. Detailed routing ran on it at 8 threads with
the project's layer settings (run 013).

============================================  ==========  ==========  ==========  ============
Window trial (run 013)                        Pass 0      Pass 1      Pass 3      Pass 0 time
============================================  ==========  ==========  ==========  ============
guides of the full design (run 011c)          4,621       669         13          7.7 min
guides of the window, the flow's adjustments  3,842       609                     7.6 min
guides of the window, M2 0.65 and M3 0.5      3,015       400                     6.8 min
no via stacks to M9 (rails only)              2,155                               stopped
============================================  ==========  ==========  ==========  ============

The trial without via stacks ran at 4 threads and was stopped at 80% of its first pass, where it had 2,155
violations against 2,532 for the full design's guides at the same point. The router converges in the window: 4,621 violations after the first pass, 669 after the second, 428 after the
third and 13 after the fourth, in 20 minutes. The 13 left are end-of-line keep-outs between neighbouring output pins
of the register files on M4. Taking the via stacks out removed only about a sixth of the violations at the same point
of the first pass, so the grid is not what keeps the full design from converging. Global routing with less of M2
and M3 offered (adjustments of 0.65 and 0.5 in place of 0.3 and 0.25) cut the first pass's violations by a fifth and
its time by a tenth. It was not taken into this run, since the full global route would have had to run again, and
it has not been tried on the full design, where it may overflow.

The grid breaks the deck, though. The sign-off command's DRC on the window's GDS (streamed by the final stage before
detailed routing) found rules that stock blocks do not break, all in the grid: V6 spacing (the stacks' two V6 cuts
stand 34 nm apart, against 45), M7 wider than 0.64 um (the memories' stacks were as wide as the M9 strap), M8
spacing and V8 spacing (the M8 straps stood 15 nm from the stacks' M8 pads, 40 nm off centre between the rails). The
grid of commit ``89c6102`` sets a cut pitch of 0.114 um on every stack, two cuts on the memories' stacks as on the
core's, and moves the M8 straps to the centre between two rails. On the same window that left none of those rules
broken, both supplies pass the connectivity check, and the floorplan stage of the full design builds it without the
110 warnings of vias removed that the old grid gave over the memories. Run 011d below still has the old grid. Left beyond the stock rules were M4.W.5 and M4.S.2 at
the memories' pin edges and GCUT.AUX.1, which the full run below shows as well.

Run 011d: one pass of detailed routing
--------------------------------------

The full design was then routed with one pass of the router (``make route THREADS=8 ROUTE_PASSES=1``), so that the
final stage and the whole sign-off could run on a routed database. The pass took 83 minutes at 8 threads, with a peak
of 42 GB, and left 76,842 violations by the router's count (53,382 markers in its report), the same spread over the
layers as run 011c:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  EOL                  0   3207      0    845      0    743      0    909      0    343      0     26
  Metal Spacing      153   1381      0   2021      0   1927      0   1488      0   6952      0     87
  Rect Only            0      0      0      0      0   1418      0   2844      0      0      0      0
  Short                0   5244    232   3399     34   2275    374    349    726    485     19     59
  eolKeepOut           0  14655      0   2816      0   4414      0   3953      0   1266      0    109

The markers, by region:

===========================================  =========  =============
Region                                       Markers    Per um2
===========================================  =========  =============
logic band, apart from the regions below     29,513     about 1.3
top 20 um of the band (north pins)           12,469     about 1.8
west return-bus stage (x below 20 um)        6,196      about 3.9
south pins in the central channel            2,281      about 2.3
east return-bus stage (x above 338 um)       1,725      about 1.1
over and between the memories                1,198      under 0.1
===========================================  =========  =============

The window above holds 0.8 markers per um2 after its first pass and routes clean in four passes. The band as a whole
is denser with crossing wires, and the west return-bus stage, where 576 input pins on M4 over 55 um feed 576
flip-flops whose outputs all leave eastwards, is three times as dense. A first attempt of this run with up to 21
passes was stopped in its second pass, which had reached 70% after 47 minutes with 55,260 violations left: at that
rate the router would not have finished within the session.

Timing on the routed database, parasitics extracted with the platform's rules, scan_en low:

::

  ss setup WNS -789.3 ps, TNS -294399.1 ps; hold WNS -217.3 ps, TNS -5611.5 ps
  ff setup WNS -230.5 ps, TNS -1346.3 ps;  hold WNS -173.9 ps, TNS -27759.2 ps
  hold cells in the design 4760

These figures rest on wires with shorts and detours left by one pass, and on the memories' typical-only model, so
they are estimates of what a clean route would give.

Sign-off of run 011d
--------------------

``make signoff THREADS=8 ROUTE_PASSES=1 SIGNOFF_ARGS=--record`` ran on branch ``run-011d`` (commit ``e43b0b7``: the
RTL of ``82cbf14``, the flow of ``6875b12``, and the final stage's renaming of nets). A first attempt from commit
``6875b12`` itself stopped every netlist check: the clock trunk's delay cells and their nets had been given the same
names (``aclk_delay10325``), which no Verilog netlist can hold. The final stage now renames such nets (four here),
and the trunk step names its nets apart from commit ``85f7010`` on.

The final stage placed 661,581 fillers and streamed a GDS of 249 MB in 11.6 minutes. A first sign-off attempt was
stopped at the end of a session, 47 minutes in, while the timing audits ran. A second attempt, with the same
command on the same branch, ran to the end: ``SIGNOFF FAIL``, 20 checks passed, 9 failed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge or nothing to compare. ``--record`` wrote
``runs/signoff.csv`` (18 figures of this run). The sign-off command's results (both modes, every corner):

==============  =======  ==============================================================================
Check           Result   Figure or first miss
==============  =======  ==============================================================================
lock, design    PASS
size            PASS
bench           PASS     16 of 16
coverage        PASS
mutants         PASS     survivors 3, 29 and 94 as in the verification plan
gatesim         PASS     24 of 24, synthesised and final netlists
equiv, rtl      PASS     final netlist equal to the synthesised one and to the RTL (scan_en low)
crossings       PASS
structure       FAIL     constant outputs s_axi_bresp[0], s_axi_rresp[0], unread inputs s_axi_araddr[1:0]
                         and s_axi_awaddr[1:0]; listed with their reasons from commit ``376121d`` on
placement       PASS
macros, grid    PASS
routing         FAIL     43 of 47 rule groups, among them corner spacing on M2 to M6, cut shorts (724 on
                         V5), cut spacing tables on V3 (676) and V4 (460)
power           PASS     219.1 mW (estimate: memories from Liberty and the specification's 5 and 1 mW)
ir              FAIL     12.1% on VDD, 12.9% on VSS, at the memories (limit 3%)
lvs             FAIL     2,874 shorts, from the violations of one routing pass
slack           FAIL     setup -789 ps at SS, -422 ps at TT, -231 ps at FF; page_req_data[6] output
                         -23 ps at SS; hold -61 ps at SS, -60 ps at TT, -64 ps at FF (940 endpoints)
clocks          FAIL     11 of 16 items: clk port registers 110.9 ps from the mean at SS, 96 at TT and
                         87 at FF (limit 50) at page_req_valid_reg; clock slew 308.8 ps at TT (limit 60)
                         at the replay engine's hold register, 1,991 pins
electrical      FAIL     slew up to 1.07 ns at input buffers (limit 0.32 ns), 2,922 pins at SS; 29.4 fF
                         of load at two pins
corners         PASS
parasitics      PASS
sdc             PASS     23 of 23
constrained     PASS     19 of 19
goals           PASS
drc             FAIL     26 rules beyond those that stock blocks break, on 137 of the die's 684 windows,
                         among them M4 to M6 bends and spacing (1,318 M4 bends) from the router's
                         violations
==============  =======  ==============================================================================

The recorded figures include setup slack -0.789 ns and hold slack -0.064 ns, 75,776 synthesised cells, 71,300
timed endpoints, 6 exceptions, 1.869 m of wire and 219.1 mW (runs/signoff.csv).

The project's own checks that follow the command in ``make signoff`` ran on this database: scan flush PASS (24
chains), four-state reset on the final netlist PASS (34 controls, 621 cycles), SLVT share 0.7% PASS, floorplan PASS
(utilization 55.4% at the floorplan and 90.7% on the final database, as the check prints them), and clock arrival FAIL (clk
port registers 110.9 ps from the mean at SS, limit 50), the same miss as the command's clocks check.

The worst setup path is still the write stage's choice of memory into a clock-gate enable
(``u_page_extractor.write_row_valid_reg`` to ``_128528_/ENA``), which commit ``decb40c`` has since taken out. The
worst drop is at the west memory and at a register file. The old grid's floorplan stage had reported 110 memory
crossings where the grid generator removed every via of a stack; the grid of commit ``89c6102`` removes none, and
its drop has not been measured yet. Every miss stands in signoff/pending with its figure.
