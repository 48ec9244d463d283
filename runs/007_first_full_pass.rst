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

The first global route of this placement spent about two minutes a congestion iteration. After twenty iterations
with overflow it dropped the tree's double-spacing rule from one clock net and started all twenty again, as it had
done for hundreds of nets in run 006:

::

  [INFO GRT-0102] Start extra iteration 19/20
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_fault_intake.g_buffer\[1\]...
  [INFO GRT-0102] Start extra iteration 1/20

The route stage now takes the rule off the 383 clock nets that carry it, derates M2 by 0.3 and M4 and M6 by 0.15
in place of 0.4 and 0.25, and stops global routing after ten iterations with the overflow left. Global routing then
took 19 minutes and left 8,318 of overflow, down from 13,778 at two iterations with the earlier derating:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              981077        610170           62.19%             6 /  0 / 969
  M4             1201382        816514           67.96%             6 /  0 / 3938
  M6             1332037        587453           44.10%             8 /  0 / 2960
  Total          7144261       3724379           52.13%            22 / 15 / 8318

``repair_design`` on that routing ran for 15 minutes without finishing its first pass and was stopped, so the
stage no longer repairs after global routing. The next attempt stopped at the first detailed-routing command:
``[ERROR DRT-0509] -bottom_routing_layer is deprecated``. With that fixed (commit ``e7a29b0``), global routing ran
again in 22 minutes with the same overflow, and detailed routing had reached pin access when the run was stopped
at the end of the session.

The run used the RTL and flow of commit ``9d0a57a`` with ``flow/route.tcl`` of commit ``e7a29b0``.

Not reached: detailed routing, the final stage, the GDS, the power and drop analysis and ``make signoff``. The
overflow is the first thing to fix: it lies in the middle of the die, where the restructured RTL (run 008) also
places its densest logic.
