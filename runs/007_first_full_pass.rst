First full pass of the frozen RTL
=================================

Run 007 takes the frozen RTL (commit ``9d0a57a``) through every stage at 8 threads, with the pins inside the die
edge, the scan outputs gated with ``scan_en`` and a placement density of 0.50 after run 006.

Placement
---------

Spreading the cells from a density of 0.70 to 0.50 cut the overflow of a global route with two congestion
iterations from 50,137 to 13,778, and cost 600 ps of slack on the fan-out paths:

==============================  ==================  ==================
Figure                          density 0.70        density 0.50
==============================  ==================  ==================
placed WNS / TNS at SS          -909.7 ps / -       -1,504.0 ps / -742 ns
global route overflow, M2       20,264              3,861
global route overflow, M4       17,791              6,829
global route overflow, M6       9,798               2,271
global route overflow, total    50,137              13,778
==============================  ==================  ==================

Clock tree
----------

The tree stage took 50 minutes. Setup repair by sizing moved the worst slack from -1,539 to -1,350 ps, and hold
repair added 9,101 hold cells, again mostly at scan inputs, and left misses at the ``scan_en`` pins, which sign-off
holds constant in both modes.

::

  ss setup WNS -1350.3 ps, TNS -758490.7 ps (scan_en low); hold WNS -174.8 ps, TNS -2459.2 ps
  ff setup WNS -395.4 ps, TNS -79377.0 ps (scan_en low); hold WNS -147.1 ps, TNS -5797.4 ps
  hold cells 9101, margin 10 ps

Routing
-------

The first global route of this placement spent about two minutes a congestion iteration and had not cleared the
overflow after five, so it was stopped, and the route stage was changed (commit ``9d0a57a``): M2 is derated by 0.3
and M4 and M6 by 0.15 in place of 0.4 and 0.25, the router stops after twenty iterations with the overflow left,
and setup repair at this stage is left out. The routing, final and sign-off figures follow below once those stages
have run.
