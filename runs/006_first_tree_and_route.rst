First clock tree and global route
=================================

Run 006 took the placement of run 004 (rebuilt from the committed files, WNS -902.3 ps as before) through the clock
tree and into global routing at 8 threads. Setup repair after the tree was limited to sizing and pin swaps in two
passes, since ten passes with buffering had made no progress in run 005.

The tree stage took 53 minutes, most of it in hold repair: 9,919 endpoints failed hold after the tree, nearly all at
scan inputs (``SI``) of chain neighbours that sit under different clock gates, and 7,499 hold cells were added.

==================================  ==============================  ===============
Figure (parasitics from placement)  after the tree                  limit or target
==================================  ==============================  ===============
setup WNS / TNS at SS               -823.9 ps / -521 ns             0
setup WNS at FF                     -98.0 ps
hold WNS at SS / FF                 -31.5 ps / -55.8 ps             0
hold cells                          7,499                           about 3,000
clk register arrival at SS          342 to 523 ps, skew 181 ps
clk port registers at SS / FF       64.4 / 47.8 ps from the mean    50 ps
memories against registers at SS    mean 417.8 against 454.6 ps     memories first
aclk against clk at SS              12.4 ps behind, 5 delay cells
cells / design area                 88,988 / 38,211 um2 (61%)
==================================  ==============================  ===============

The hold misses left after repair are on ``SE`` pins from the ``scan_en`` port, which sign-off holds constant in
both modes. The memories hang on the register tree and are clocked ahead of their writing registers (DR-11).

Global routing then ran for 40 minutes without finishing its fourth congestion iteration and was stopped. It had
warned 1,001 times ``Pin ... is outside die area``: ``place_pin`` centres a pin on its location, and the floorplan
gave the die edge as the location, so every pin stood half its depth outside the die. The floorplan now puts the
location half a pin depth inside (commit ``a59c431``).

A second placement with the pins inside (same netlist) was globally routed alone, with two congestion iterations,
in 3.4 minutes, and still overflowed:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              831729        506457           60.89%            10 /  0 / 20264
  M4             1078209        782687           72.59%             9 /  0 / 17791
  M6             1194528        700113           58.61%             7 /  1 / 9798
  Total          6734231       3225169           47.89%            28 / 19 / 50137

The overflow lay almost all in the middle of the die (x from 135 to 210 um, y above the memory row), 31,049 of it
horizontal, while the outer thirds had none. Global placement packs cells to its target density of 0.70 there,
although the cells fill only about 32% of the core outside the memories. The next run places at a density of 0.50.

The same run's four-state check on a trial final netlist found every ``scan_out`` unknown after reset, because the
last flop of each chain holds unreset data in functional mode. The stitch now puts an AND with ``scan_en`` in front of
each ``scan_out``, and the scan flush still passes on all 24 chains through it.

Not reached in this run: detailed routing, the final stage and sign-off.
