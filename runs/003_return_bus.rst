Return bus stages at the edges
==============================

In run 002e the placer put both stages of the return bus near the east edge, so the path from ``return_bus_in`` on
the west edge to the first stage crossed the block inside its 500 ps budget. The plan puts the first stage at the
west end and the second at the east end.

Placement regions for the two stages (24 um columns at either end of the logic band) made the global placer diverge
at an overflow of 1.84 (``GPL-0305``). Run 003 instead places the stage flops by script after global placement,
three a row beside their own pins, and the legalizer fits them in. The flops of the second stage carry the name of
the output port that they drive (``return_bus_out_reg``), which the script matches as well.

========================  =========  =========
Figure                    002e       003
========================  =========  =========
WNS at SS (ps)            -1,054.4   -1,055.0
TNS at SS (ns)            -963       -1,003
placed cells              73,341     78,453
utilization               57%        58%
place stage               6 min      5 min
========================  =========  =========

The worst paths are unchanged (the lookup select and the replay pick), since the return bus is not among them. The
picture in the README is from run 003.
