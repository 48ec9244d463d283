Run 015: timing-driven placement, SLVT at placement, and the drop analysed
==========================================================================

Run 015 took the RTL of commit ``c06fdc7`` (the RTL of ``decb40c`` with the one-hot slot number moved into the
package; the synthesised netlist is unchanged) and the flow of commit ``f897088`` through every stage:
``make final THREADS=8 ROUTE_PASSES=6``. Run 015a is the placement stage alone with the flow of commit ``4d08e08``,
which is the current flow.

Placement
---------

Global placement is now timing driven. The placer reweights nets at overflows of 0.64 and 0.30, its resizing is
kept virtual, and the scan enable is held as don't-touch while it runs. The first attempt with the scan flops free
for sizing stalled for over 15 minutes in the placer's virtual repair: every resized ``SDFH`` flop made the estimator
rebuild the 16,000-pin Steiner tree of the scan enable (seen in a stack trace). The scan flops are therefore sized
only in the last setup repair of the stage.

In run 015 the worst path started at an ``SDFHx1`` driving 20 fF with 160 ps from its clock, and the families left
were short by 50 to 80 ps with LVT cells alone. Run 015a lets that last repair swap cells to SLVT, and it met the
placement bar with 1.1% of the cells in SLVT.

====  ===============================================  ========  ========  ======  ==========  ====  =============
Run   Placement                                        WNS (ps)  TNS (ns)  Cells   Area (um2)  SLVT  Stage time
====  ===============================================  ========  ========  ======  ==========  ====  =============
012   wirelength driven, LVT (flow of ``decb40c``)     -122.7    -8.8      81,884  37,359      0%    about 5 min
015   timing driven, scan flops sized, LVT             -78.6     -5.0      82,025  37,385      0%    18 min
015a  as 015, last setup repair may use SLVT           -1.1      -0.001    82,025  37,383      1.1%  18 min
====  ===============================================  ========  ========  ======  ==========  ====  =============

Run 015's families below -50 ps, from the placement report and a scratch timing session on its database:

::

  -78.6 ps   72 endpoints  queued_fresh_valid -> u_page_request.load_state
  -75.0 ps    6 endpoints  u_waiter_tracker.row_pending -> u_waiter_tracker.open_pages
  -63.8 ps   15 endpoints  lookup_retry -> u_page_table.g_registered_match.match
  -51.7 ps    1 endpoint   u_page_table.fired -> queued_fresh_valid

Run 015a's worst endpoint is ``u_waiter_tracker.open_pages_reg[527]/D`` at -1.1 ps; the next are above 0. Its
placed database passes the floorplan check, the scan flush (24 chains) and ``signoff run --early``. Of the scan
flops in run 015, 11 were sized to RVT, because the repair freed ``SDFHx2`` to ``x4`` in every Vt; the flow of
``4d08e08`` frees only the LVT ones. The stage takes 18 minutes at 4 threads, of which about six are global
placement and six the last setup repair. CI on a clean checkout of ``4d08e08`` took 29 minutes beside a detailed
routing run at 8 threads, and placed at the same -1.1 ps.

Static drop
-----------

Sign-off measured 14.6% on VDD and 16.2% on VSS in run 014. A drop analysis with OpenROAD's solver, on the placed
database of the current grid, was written as a scratch script. It follows sign-off's method: the bumps' source
points, M8 and M9 at 0.40 ohm a square, the kit's resistances below, and the memories at the specification's
5 mW and 1 mW. The cells were set to 220 mW from the timer's default activity, so the total (311 mW) is above
sign-off's and the figures are estimates.

A bump feeds only the two or three M9 straps within 8 um of its centre, and each rail's bump rows are 80 um apart,
so most of the current must spread from east to west. On this grid it can spread only through 0.08 um M8 straps
every 6.48 um (an effective 32 ohm a square for each net) and through the rails. Over the memories and the register
files there are neither rails nor M8 straps, so the memory row and the register-file band are fed from north to
south alone: about 9 mA runs down the strap at x = 141.6 um through register file 1. The macros' two-cut via
stacks add only about 3 mV.

The feed points also missed a column of bumps. A 40 um grid of 16 um bumps centred on the 358.8 um die holds nine
columns, and the script placed eight, leaving 39 um at each edge without a bump; it now places nine (27 VDD and
18 VSS bumps).

==========================================================  ==========  ==========  ===========================
Grid and feed points (estimates, 311 mW)                    VDD         VSS         Worst node
==========================================================  ==========  ==========  ===========================
current grid, eight bump columns                            19.0%       24.8%       memories 0 and 15
current grid, nine bump columns                             22.0%       15.5%       register file 3
M8 straps 0.1 um wide in every rail gap, M9 at 5.2 um       9.5%        9.9%        register file 1, memory 15
pitch, M8 straps over the memories (eight columns)
==========================================================  ==========  ==========  ===========================

The denser grid of the third row changes these lines of ``flow/pfs/pdn.tcl`` (the register-file grid was built only
in part by the grid generator):

::

  add_pdn_stripe -grid core -layer M8 -width 0.1 -spacing 0.17 -pitch 0.54 -offset 0.135
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.6
  define_pdn_grid -name memories -macro -cells fakeram_256x128 -halo {0 0 0 0}
  add_pdn_stripe -grid memories -layer M8 -width 0.2 -spacing 0.184 -pitch 0.768 -offset 0.24
  add_pdn_connect -grid memories -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}
  add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch 0.114

Moving a bump column changes which register file sees the worst drop, which shows how little the grid spreads
current sideways. The denser M8 grid halves the drop but is not in the flow: it adds about 23% more via stacks
through M3 to M7, it has not been routed or run through the rule deck, and it still misses 3%. Reaching 3% needs M8
straps that cross the memory row and the register-file band without a break, which the grid generator does not
build over macros, so they would have to be drawn by script, with stacks only between them.

Clock tree
----------

After the tree, run 015 missed by 225.4 ps at SS (placement parasitics), and the 18 worst endpoints were the clock
gates of the replay engine's read slices, whose enable takes ``replay_out_ready`` in the same cycle:

::

   -225.4  ports  u_replay_engine  u_replay_engine.g_read_slice[3].u_clock_gate.u_icg/ENA
   -216.7  ports  u_replay_engine  u_replay_engine.g_read_slice[1].u_clock_gate.u_icg/ENA
   -124.7  ports  top              _132857_/ENA
    -52.0  u_replay_buffer  u_replay_engine  u_replay_engine.g_read_slice[3].g_lane.status_q_reg[2]/D

The port's budget counts from the registers' mean clock arrival, 532 ps at SS, but the gate of slice 3 is clocked at
218 ps. Its registers sit four buffer levels below it, at about 400 ps, and the mean is raised by deeper branches up
to 595 ps. Of the 550 ps that the budget leaves, the gate therefore keeps 136 ps after its 69 ps setup and the
30 ps uncertainty, while the path from the pin through the landing logic to 17 gates across the die takes 361 ps.

Two trials on run 015a's placement, neither kept:

- Run 015b put buffers ahead of every clock gate whose registers clocked early against the mean (55 buffers at 180
  gates in three rounds). The worst slack after the tree was -198.0 ps. Port-register arrival moved from 91.5 to
  74.7 ps from the mean at SS, but from 47.4 to 57.6 ps at FF, and the read-slice gates stayed ahead of their
  registers by their own subtrees.
- Run 015c gated the read slices with the registered landing terms alone and let ``replay_out_ready`` select the
  data at the registers, which takes the port off every gate. Its port traces equal those of the current RTL cycle
  for cycle in all twelve bench runs, and the bench and coverage pass. The selects added 4,614 cells and 406 um2,
  and the starting utilization in the fixed outline rose to 56.5%, beyond the floorplan check's two points, so the
  floorplan stage stopped.

The gates' own depth is the common cause: with fewer levels below each gate, both its enable and the port registers
would move toward the mean. The tree's settings for the gated nets are the next step.

Routing and the final stage
---------------------------

The first attempt routed with six passes. Its first pass took 52 minutes at 8 threads beside other runs and left
69,327 violations; the second pass had done a tenth of its work after five minutes, so the run was stopped and
routed again with one pass. Because ``flow/place.tcl`` had moved on to ``4d08e08`` by then, the route and final
stages were run with ``flow/route.tcl`` and ``flow/final.tcl`` directly (``ROUTE_PASSES=1``, 8 threads) rather than
through make, which would have placed the design again.

===========================  ===============================================================================
Stage                        Result
===========================  ===============================================================================
synthesis                    78,276 cells, 16,029 flip-flops, 23 macros, 34,538 um2
placement                    WNS -78.6 ps, TNS -5.0 ns at SS, 82,025 cells, 59%, 18 min at 4 threads
clock tree                   WNS -225.4 ps at SS (placement parasitics), 90,748 cells, SLVT 0.9%, 5,693 hold
                             cells; 15.7 min
global routing               11 min; overflow 4 (M4 1, M6 3; 41 in run 014); SS setup -212.6 ps, hold
                             -162.8 ps; FF setup +55.9 ps, hold -129.7 ps
detailed routing, 1 pass     59 min at 8 threads (stage 66 min), peak 42 GB; 51,663 violations (53,237 in run 014)
after routing (extracted)    SS setup -271.8 ps, TNS -48.8 ns, hold -176.4 ps; FF setup +29.9 ps, hold -124.7 ps
final                        644,197 fillers, GDS of 241 MB, 9.5 min
===========================  ===============================================================================

The first pass's violations by layer:

::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0    566      0    357      0    443      0     10      0
  EOL                  0      0   3077      0    747      0    673      0    904      0    221      0      8
  Metal Spacing       72      0   1303      0   2246      0   1183      0   1455      0   4219      0    106
  Recheck             14      0   4353      0   2984      0   1211      0    280      0    140      0      2
  Rect Only            0      0      0      0      0      0   1428      0   2872      0      0      0      0
  Short                0      1   4811    210   4009     25   1372    370    325    729    444     37     45

Timing-driven placement left almost no global-route overflow, but the detailed router's first pass found as many
violations as before. Setup after routing is 50 ps better than in run 014 and hold is worse (-176.4 against -65.0 ps
at SS), on wires of one pass.

Sign-off of run 015
-------------------

``SIGNOFF OPEN``: 21 checks passed, and routing, ir, drc, lvs, slack, clocks and electrical are open. The sign-off
command ran on run 015's final database with the signoff target's recipe (``signoff run
signoff/pfs.toml -j 8 --record``, then ``scripts/own_checks.sh``), started by hand for the same reason as the route
stage. Each miss stands in signoff/pending with its figure.

=================  =======  ==============================================================================
Check              Result   Figure or first miss
=================  =======  ==============================================================================
lock, design       PASS
size, structure    PASS
bench              PASS     16 of 16
coverage           PASS
mutants            PASS     survivors 3, 29 and 95 as in the verification plan
gatesim            PASS     24 of 24
equiv, rtl         PASS
crossings          PASS
placement          PASS
macros, grid       PASS
power              PASS     estimate: memories from Liberty and the specification's figures
corners            PASS
parasitics         PASS
exceptions         PASS
constrained        PASS     19 of 19
sdc                PASS     23 of 23
ir                 OPEN     19.7% on VDD at register file 3, 14.4% on VSS at register file 2 (limit 3%)
drc                OPEN     21 of 24 rule groups beyond those that stock blocks break (M4 may not bend: 779)
lvs                OPEN     2,771 shorts
slack              OPEN     setup -317 ps at SS (replay_out_ready to the read-slice 3 clock-gate enable), -103 ps
                            at TT; output page_req_data[25] -71 ps at SS; hold -139 ps at SS, -104 ps at FF
                            (scan_in[5] to the first flop of its chain)
clocks             OPEN     clk port registers up to 118 ps from the mean (limit 50); clock slew 439 ps at
                            TT (limit 60) at 2,294 clock pins
electrical         OPEN     input-buffer slew up to 0.82 ns at SS (limit 0.32), 1,717 pins; 29 scan_in ports
                            with no buffer before their first flop
routing            OPEN     43 of 47 rule groups, from the wires of one routing pass (cut shorts on V5: 728)
goals              PASS
faults, levels     N/A      none listed, no hardened block
record             N/A      18 figures written to runs/signoff.csv
=================  =======  ==============================================================================

The project's own checks on the final database: scan flush PASS (24 chains), four-state reset on the final netlist
PASS (34 control outputs known in all 621 cycles), SLVT share 0.9% PASS, floorplan and scan targets PASS, clock
arrival FAIL (clk port registers 117.7 ps from the mean at SS on extracted parasitics), listed in signoff/pending.

The drop on VDD rose from run 014's 14.6% because the feed points now follow nine bump columns. The VDD bump that
stood inside the register-file band at x = 159 um moved 20 um away, while the edge memories gained bumps and the VSS
drop fell. The new hold misses come from the scan inputs, which reach the first flop of each chain with no buffer:
the chain stitch connects them after the placement's port buffers are inserted, and the electrical check's
port-buffer item fails on the same ports. The timing figures rest on wires of one routing pass and on the memories'
typical-only model, so they are estimates.
