First full pass to sign-off
===========================

Run 009 takes the restructured RTL (commit ``0bf608f``, the RTL of run 008) through every stage at 8 threads, with
the register files moved out of the middle of the band (commit ``46c783a``) and global routing split into a stage of
its own (commit ``520b882``).

Floorplan
---------

A global route of the run 008 placement with three congestion iterations overflowed by 6,446, and every place of
overflow lay in a column 16 um wide over the two stacks of register files in the middle of the band. The files
block M1 to M4, and counting the global-route guides that cross vertical cut lines showed why: over the height of
the stacks, 1,917 horizontal guides crossed at x = 150 um but only 880 at x = 180 um, nearly all of them on M6, so
about a thousand east-west routes went over or under the stacks and crowded the column above and below them.

::

  overflow by 20 um tile (run 008 placement), x = 160 to 200 um, y = 80 to 180 um
   160    1157  388
   140    1001  703
   120     559  411
   100    1063  372
    80     716    2        (every other tile 0 to 31)

The six files now stand in one row on the bottom of the band, above the header memory and lanes 6 and 7, ending at
the header's pin edge so that the central channel's mouth stays open. Pairs face shared 5 um pin channels that
carry neither rows nor cells, as in the memory row. The same three-iteration global route of the new placement
overflowed by 445.

==============================  ==================  ==================
Figure                          stacks (run 008)    row (run 009)
==============================  ==================  ==================
global route, 3 iterations      6,446               445
placed WNS / TNS at SS          -366.2 ps / -22 ns  -577.8 ps / -24 ns
==============================  ==================  ==================

The worse placed slack comes from the placer, not the row: it put part of lane 15's read and beat registers at the
die's west end and part of lane 1's at the east end, 300 um from their memories and pins, and the replay data of
those lanes then crosses the die twice (-577.8 ps on ``replay_out_data_reg[725]``). Run 008 had the same kind of
outliers, only shorter (the farthest read register 249 um from its memory, against 344 um here).

Clock tree and global routing
-----------------------------

The tree stage took 13 minutes. Sizing after the tree moved the worst slack from -468 to -366 ps, and hold repair
left 9,708 hold cells in a design of 91,154 cells:

::

  ss setup WNS -365.9 ps, TNS -26070.6 ps (scan_en low); hold WNS -39.6 ps, TNS -472.8 ps
  ff setup WNS -65.9 ps, TNS -314.6 ps (scan_en low); hold WNS -81.9 ps, TNS -3961.3 ps
  hold cells 9708, margin 10 ps

The project's arrival script on the tree (placement parasitics) gives the registers' clock arrivals and the port
registers' distance from their mean:

::

  clock_arrival: clk ss registers 15098 pins, 337.8 to 567.9 ps, mean 452.2 ps, skew 230.0 ps
  clock_arrival: clk ss memories 29 pins, 406.3 to 491.9 ps, mean 456.2 ps, skew 85.5 ps
  clock_arrival: clk ss port registers 5712, furthest 75.8 ps from the mean (limit 50)
  clock_arrival: clk ff port registers 5712, furthest 72.5 ps from the mean (limit 50)

Global routing with ten congestion iterations took 23 minutes and left an overflow of 247, against 8,318 in run 007:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              971264        572282           58.92%             2 /  0 / 14
  M4             1201248        771183           64.20%             3 /  1 / 36
  M5             1224081        489271           39.97%             0 /  5 / 125
  Total          7134367       3395994           47.60%             6 / 10 / 247

On global-route parasitics the worst setup path at both corners runs from a memory's read data to a read register
of its lane that the placer put far away: the memory output drives the wire alone, and the wire takes 1.1 ns at
FF.

::

  ss setup -489.5 (scan_en low), hold -95.5
  ff setup -413.9 (scan_en low), hold -107.6
     u_replay_buffer.g_macro[1].u_sram.u_macro/rd_out[0] (fakeram_256x128)   239.8   549.4
     u_replay_engine.g_read_slice[1].g_lane.row_q_reg[0]/D                  1096.3  1645.7

Detailed routing
----------------

Detailed routing started from the saved global routing at 8 threads. Its first pass took 64 minutes, grew to
43 GB (a swap file was added on the machine to keep it alive) and ended with 86,385 violations spread over every
layer:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  EOL                  0   3342      0   1103      0    964      0    944      0    350      0     38
  Metal Spacing      158   1636      0   2272      0   2209      0   1609      0   7443      0    123
  Recheck             16   5426      0   4387      0   1980      0    736      0    264      0     10
  Rect Only            0      0      0      0      0   1359      0   2944      0      0      0      0
  Short                0   5892    302   3886     52   2893    365    424    772    621     35    147
  eolKeepOut           0  15099      0   3548      0   5410      0   4214      0   1341      0    122

The second pass was at 30% with 73,700 violations after 23 minutes when it was stopped: at that rate the twenty
passes allowed would have taken far longer than the session, and the RTL had changed in the meantime (run 010).

Not reached: the end of detailed routing, the final stage, the GDS, the views, power and drop, and ``make signoff``.
The next full pass has to bring the first pass's violations down before routing is worth its time. The supply
grid is the first suspect: it joins the M1 and M2 rails to every M9 strap with a via stack from M2 to M9 at each
crossing, so that every 3.2 um across the die a column of stacks every 0.54 um stands on M3 to M8. Every horizontal
route on M4 and M6 weaves between them, and M6 carries most of the metal-spacing violations.
