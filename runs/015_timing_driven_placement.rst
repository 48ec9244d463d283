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

Moving a bump column changes which register file sees the worst drop, which shows how little the grid spreads
current sideways. The denser M8 grid halves the drop but is not in the flow: it adds about 23% more via stacks
through M3 to M7, it has not been routed or run through the rule deck, and it still misses 3%. Reaching 3% needs M8
straps that cross the memory row and the register-file band without a break, which the grid generator does not
build over macros, so they would have to be drawn by script, with stacks only between them.
