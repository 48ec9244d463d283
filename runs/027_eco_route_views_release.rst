Run 027: the late change placed on run 026's final database, hand-off views, and the release runs
==================================================================================================

Run 027 takes the late change to layout for the first time on a database that is clean to LVS, DRC and routing
(run 026's final database), writes the frozen design's hand-off views with a new early timing model, and runs the
sign-off command with ``--release`` on both levels. Commit ``494202b``'s flow, with the changes named below. The
stages of run 026 were not run again.

ECO place and route (stopped)
-----------------------------

``make eco-route THREADS=8`` on ``build/pfs/6_final.odb`` (run 026), with the cones that ``eco/eco_cones.py`` found
on run 026's final netlist (``build/pfs_eco/eco_cones.txt``):

==============================================  ================================================================
Step                                            Result (``logs/eco.log``, ``eco_cones.txt``)
==============================================  ================================================================
flops whose structural key changed              3,105 (114 new)
same next state on 1,024 random patterns        2,531 of 2,991 (a simulation, not a proof)
pins edited, new cells                          735, 5,242
edits, sweep, placement, legalisation           2.9 minutes, no placement violation
global route of the changed nets                8,539 nets, 258,994 um; overflow 40,454 after ten iterations
                                                (M2 10,885, M3 7,696, M4 7,533, M6 6,998)
detailed route pass 0 (whole die)               132,159 violations, 84.1 minutes, peak 42.8 GB
pass 1                                          98,249, 62.8 minutes, peak 47.5 GB
pass 2                                          92,811, 25.7 minutes
pass 3                                          stopped after 33 minutes, 3.8 hours into the stage
==============================================  ================================================================

The route was stopped: after three passes it was at 92,811 violations, falling by 6% a pass, where run 026's
repair-stage route of 2,843 nets went from 18,719 to 1,170 in two passes. With the machine's 47 GB nearly full it
could not finish in the session. Nothing of ``pfs_eco`` after this stage ran (final, ``[frozen]`` list, sign-off
on a layout, views).

Causes read from the log, not yet tested:

- The edit is three times the size of run 026's repair in nets (8,539 against 2,843), and its 5,242 new cells
  are 8.4 for each edited pin. The 735 edited pins are 621 D pins and 114 clock pins of 18 register groups, most
  of them in the page table and the page request, five in the page extractor and the waiter tracker: 185
  ``load_state`` and 185 ``hold_state`` flops of ``u_page_request``, 96 ``slot_status``, 96 ``again_offer_key``,
  64 ``again_slot``, 64 ``again_offer_slot``, 32 ``state_held``, two ``again_valid``, two ``again_offer`` and
  nine single flops; the other flagged flops keep their D net, which the cone
  search proved equal to a start net. Whether the cones are copied deeper than the change needs (intermediate
  nets of the patched synthesis that match no start net) has not been measured.
- The global route of the changed nets ends with 40,454 overflow while the layers' usage reads 9%: the wires of
  the 96,000 unchanged nets fill the gcells that the guides cross, so the guides give the detailed router no
  room, and its first pass covers the whole die.

The ECO stage now has ``ECO_REPAIR=0`` (``eco/eco.mk``), which takes the routed ECO database to the final stage
without the repair stage (2.7 hours here); the default still runs it.

Hand-off views of run 026's final database
------------------------------------------

``make views`` wrote the abstract, the three timing models, GDS, netlist, SPEF and the SDCs (sessions of 29 s for
the abstract and 156 to 190 s for each model, 2.3 GB each). ``make check-views`` on them failed, as on run 015's
views: each model's clock-to-output arcs hold the latest arrival only, and the block's earliest on the sampled
outputs is up to 55.1 ps sooner at SS, 35.9 at TT and 26.8 at FF (``s_axi_awready`` and ``s_axi_wready`` the
furthest). A top that reads hold from those arcs is optimistic by that much.

So ``flow/views.tcl`` now writes an early model beside each model in the same session
(``pfs_ss_early.lib``, ``pfs_tt_early.lib``, ``pfs_ff_early.lib``), for the top's ``read_liberty -min``: the same
model with each output's clock-to-output tables moved by the difference between the block's earliest and latest
arrival at the port, for each clock and edge, paths launched by registers only, without derates and with no load
on the port (the same terms as the latest arcs). On SS, 3,144 tables (1,572 outputs, two edges) moved;
``fault_in_ready`` moved by -14.9 ps, as the check had read. The first form read the earliest arrival with the
SDC's 0.95 early derate and moved that port by 85 ps; the models carry no derate, so the derates are now unset
before the reading. ``scripts/check_views`` compares the early models' sampled arcs with the block's earliest
arrival within the same 2 ps, and ``make check-views-damaged`` runs it on a copy whose FF early model is cut short
and whose SS model has one port's arcs 30 ps late.

``make check-views`` on the new views (``scripts/check_views``, sessions of 2 threads): every view present and
well formed (3,123 pins in the abstract and in each of the six models, the GDS's top cell ``pfs`` at 358.83 x
181.71 um), 172 arcs compared at each corner (input setup and hold, latest and earliest clock to output), largest
difference 0.00 ps against 2 ps; the latest clock-to-output exceeds the earliest by up to 55.1 ps at SS, 35.9 at
TT and 26.8 at FF, which the early models now carry. ``check_views: pass``.

``make check-views-damaged`` then ran the same check on the damaged copy, which failed as it must (status 1, 25
problems): the cut FF early model has unbalanced braces, 2,784 of its pins missing and does not read (STA-0164),
its sampled clock-to-output tables are absent, and the SS model's ``fault_in_ready`` reads 739.3 ps against the
block's latest 709.3 ps.

Release runs
------------

``signoff run signoff/pfs.toml --release -j 4`` on run 026's final database (7,342 s):
``SIGNOFF FAIL pfs (not signed off): 25 passed; failed: slack, clocks, electrical, record``. With nothing allowed
open, the items of run 026's pending rows fail: setup -214.7 ps at SS (423 of 34,791 endpoints), slew over 320 ps
at 114 pins at SS and one output at 24.4 fF, port skew 78.2 ps at SS and clock slew 252.5 ps at TT; record fails
against run 015's recorded figures. Routing, DRC, LVS, drop, hold, function, mutants and every other check pass.

``signoff run signoff/pfs_eco.toml --release -j 4``: ``SIGNOFF FAIL pfs_eco (not signed off): 6 passed``. lock,
design, size, bench (16 of 16), coverage and mutants pass on the patched RTL; every check that reads the ECO's
layout or netlist stops on the missing ``build/pfs_eco/6_final.odb`` (the route above did not finish), and record
has no row for ``pfs_eco``, since no run of that level was started with ``--record``.
