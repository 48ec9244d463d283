Run 029: a new machine's rebuild to global routing, and the clock tree's long leaves split
==========================================================================================

Run 029 starts on a new machine with an empty build folder, so every stage was built again from commit
``9b92824``: ``make grt THREADS=8``. It then finds, after the tree, the cause of run 026's clock-slew miss (252.5 ps
at TT at 844 clock pins, limit 60) and of part of its port skew, and takes a fix for it to global routing in
scratch folders. No detailed route ran: a route takes about four hours here and the repair stage 2.7 more.

Figures come from the stages' reports (``reports/cts.txt``, ``reports/grt.txt``), the clock-arrival script
(``scripts/clock_arrival.tcl``, placement parasitics) and scratch timing sessions that read each database with
the TT views alone and report the clock slew at every register and clock-gate clock pin. Those sessions' scripts are not part of the project.

The rebuild
-----------

========================  =========================================================================
Stage                     Result (``reports/``)
========================  =========================================================================
synthesis                 98.8 s
floorplan                 249.8 s
placement                 697.5 s (4 threads); WNS +3.2 ps, 88,864 cells, as runs 021 and 025
tree                      8.4 minutes; WNS -10.6 ps, TNS -11.8 ps, 96,493 cells, 4,631 hold cells, as runs
                          021 and 025; clk port registers 44.7 ps from the mean at SS (clock-arrival script)
global route              8.6 minutes, then repair on its parasitics 9.1 minutes: setup -241.7 to -77.5 ps at
                          SS (TNS -45.0 to -2.26 ns), hold -48.4 ps (not repaired in this stage); 53 overflow
                          (7 places), 1,937,543 um; 100,534 cells
========================  =========================================================================

The global route differs from run 025b's (-216.9 ps, 49 overflow) by the die-edge strips that ``flow/grt_layers.tcl``
closes on M2 since run 026, whose trial in run 025e read -84.9 ps.

Clock slew after the tree
-------------------------

On the tree's database at TT (placement parasitics, clock wires as M5): 370 of 16,012 register clock pins above
60 ps, the worst 206.4 ps at ``u_page_extractor.skid_entry_reg[5]``, the pin that run 026's sign-off named with 252.5 ps. By
the half-perimeter of the leaf net (driver and sinks):

==============  ======  ===================  ==================
Leaf span (um)  Nets    Worst slew (ps)      Most sinks
==============  ======  ===================  ==================
under 20        941     19.9                 24
20 to 30        106     24.4                 16
30 to 40        87      28.3                 16
40 to 50        92      39.0                 17
50 to 60        50      71.8                 16
60 to 80        63      88.7                 16
80 to 100       120     144.1                16
100 to 200      108     206.4                15
==============  ======  ===================  ==================

The wide leaves are those of clock gates whose registers lie far apart: ``g_beat_slice[14].hold_clk`` has 48
registers over 132 x 117 um. The tree builder gives each such net an H-tree of its own, with sinks "clustered
based on buffer max cap" (CTS-0090), and stops dividing at 15 sinks a leaf (CTS-0032), so its leaves keep 60 to
160 um of wire. Its long-wire repair also chains buffers behind some leaves (``max_length*``, ``wire*``), one of
which drives ``skid_entry_reg[5]`` over 162 um.

Trials
------

Each trial is the tree stage (``flow/cts.tcl``, 4 threads) on the rebuild's placed database in a scratch folder,
with the change named. Port skew is the clock-arrival script's furthest clk port register from the mean, at SS.

=====  ================================================  ==========  ======  ==========  ==========  ==========
Trial  Change                                            Register    Worst   Port skew   Setup WNS   Hold WNS
                                                         pins over   (ps)    SS (ps)     SS (ps)     SS (ps)
                                                         60 ps (TT)
=====  ================================================  ==========  ======  ==========  ==========  ==========
base   none (the rebuild's tree)                         370         206.4   44.7        -10.6       -51.3
A      tree builder's clustering given (12 sinks,        373         206.4   52.7        -21.3       -106.8
       40 um)
1      leaf split, every leaf wider than 50 um           0           39.1    83.2        -2.9        -46.7
B      leaf split, nets that clock a gate left out       0           39.1    54.7        -21.4       +6.5
C      B, with the split leaves' parents made BUFx24     0           39.1    49.7        -73.8       +2.1
D      B, leaf buffer left in place                      4           144.8   57.9        -0.1        -0.2
E      B, copies halfway between the leaf buffer and     0           43.6    51.3        -0.8        +0.1
       their group
F      E, groups up to 50 um                             0           43.3    50.9        -0.6        -3.0
G      E, the leaf's own buffer halfway too              6           63.9    51.3        -1.4        -52.3
=====  ================================================  ==========  ======  ==========  ==========  ==========

Register pins are the 16,012 register clock pins that the sign-off ``clocks`` check counts. A clock gate's own
clock pin is not among them; the worst of those in trials B to F is 90.1 ps (``clknet_leaf_35_clk``, two sinks
over 137 um), which is left as it is (trial 1).

- A: the clustering options reach the register tree only; every gated net kept its leaves, and hold got worse.
- 1: splitting the leaf that clocks a gate (``clknet_leaf_35_clk``) moved that gate's 48 registers 56 ps early,
  since the builder had balanced the branch on that leaf's slow wire.
- B to F: the split leaves' registers arrive up to 20 ps later, because the wire that the leaf carried moves onto
  the net above it (in B, a parent that drove two leaves over 23 um drove eight buffers over 103 um). The port
  registers on them are ``buffer_lanes_reg``, whose clock-gate branches already arrived 40 ps after the mean.
  C's larger parents moved the waiter tracker's paths to -73.8 ps; E's halfway copies keep the parent nets
  shorter.

Trial E is taken into ``flow/pfs/clock.tcl`` (the leaf split after the tree builder, before the trunk entry and
the memory clocks; ``reports/cts.txt`` counts its leaves): 320 leaves split with 774 buffers, 12 leaf buffers moved
to their registers, no register clock pin above 43.6 ps at TT after the tree, three port registers over 50 ps
from the mean at SS (the furthest 51.3 ps, ``buffer_lanes_reg[1656]``; limit 50), 37.8 ps at TT.
The committed stage, run again in a scratch folder at 4 threads after its buffer step was shared with the memory
clocks, wrote the same tree report as trial E, and ``make grt THREADS=8`` in the build folder (commit ``7b86855``'s
flow: the synthesis netlist byte for byte the rebuild's, so only the tree and global route ran again) wrote the
same tree and global-route reports as trial E's (setup -26.2 ps, hold -106.6 ps at SS after the repair). That
database is the start for the next route.

Trials E and G at global route
------------------------------

The global-route stage (``flow/grt.tcl``) on the trees of trials E (4 threads) and G (8 threads; the rebuild ran
at 8):

==================================  ========================  ========================  ========================
``reports/grt.txt``                 rebuild                   trial E                   trial G
==================================  ========================  ========================  ========================
setup at SS before repair           -241.7 ps (TNS -45.0 ns)  -181.8 ps (TNS -11.6 ns)  -158.6 ps (TNS -19.4 ns)
setup at SS after repair            -77.5 ps (TNS -2.26 ns)   -26.2 ps (TNS -0.14 ns)   -95.5 ps (TNS -5.44 ns)
hold at SS, FF after repair         -48.4, -50.8 ps           -106.6, -130.4 ps         -95.3, -93.7 ps
overflow (places)                   53 (7)                    114 (9)                   not read (8)
wirelength                          1,937,543 um              1,947,932 um              not read
cells                               100,534                   101,358                   101,335
==================================  ========================  ========================  ========================

Setup improves by 51 ps at global route, but hold gets worse. A scratch session that routed each database
again with the stage's settings and read hold on global-route parasitics counted, below -20 ps, 429 endpoints at
SS and 2,257 at FF on trial E, against 111 and 1,002 on the rebuild. The worst on both is the same group: the hold
registers of ``g_beat_slice[4]`` (scan and data inputs), which lie in the channel between two memories of the
south row (x 184 to 197 um, y 23 to 108 um), 60 to 100 um from their clock gate. On trial E their clock arrives at
693 ps at SS on global-route parasitics (hold -155.4 ps at ``hold_q_reg[0]/SE``); on the rebuild the group's
worst is -72.5 ps. In the rebuild their leaf buffer stood at the top of the channel with 85 um of leaf wire (97.7
um in all, 103.6 ps of slew at TT); trial E moved it to its registers, so the net above it now runs from x 98 to
187 um and y 34 to 132 um with five loads. The same register was run 026's worst port register at sign-off
(78.2 ps from the mean).

What stands after this run
--------------------------

- The tree stage splits the wide leaves (``flow/pfs/clock.tcl``, trial E). On placement parasitics no register
  clock pin is above 43.6 ps at TT after the tree (370 above 60 ps before). Clock slew after detailed routing has
  not been measured: no route ran on the new tree.
- Port skew after the tree is 51.3 ps at SS (three ``buffer_lanes_reg`` on split leaves of one fault-intake slice
  gate; limit 50), against 44.7 ps before the split. It stays open.
- Hold on global-route parasitics is worse (above). The cause read is the net above a moved leaf buffer, which
  now carries the leaf's wire; registers that lie in the channels between the south row's memories, far from
  their gate, are the worst. Not yet tried: a leaf of their own for the registers of each channel, fed from the
  gate's tree at the channel's mouth, judged again at global route.
- Setup at global route after repair is -26.2 ps at SS with the split (trial E), against -77.5 ps without.
- The route, repair and final stages, sign-off, and the ECO on a new final database are still to run; the route
  and the repair stage together take about seven hours here, more than a session leaves beside sign-off.
