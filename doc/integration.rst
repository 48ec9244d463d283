Pavlodar-PFS integration notes
==============================

Pavlodar-PFS is the page-fault replay sequencer of one shader engine, and the chip places eight of them, one per
engine. Each is a flat hard block in ASAP7, clocked at 1.0 GHz, with its own pins, supply straps, micro-bumps and
scan chains. What is seen at the ports and registers is specified in the Pavlodar-PFS interface document, and only
the rules of it that the chip or its software must keep are repeated here.

The views to take are those of run 034's final database (``make views``), a layout of the current RTL with the
page table's second reference bank. No port changed with that RTL. The database is routed with 28 detailed-route
violations left, the repair stage did not complete on it, and it is not signed off: LVS finds two shorts from those
violations, setup at SS and hold at every corner miss, slew, port skew and clock slew are open, and the README lists
every open item. Each figure below names its run.

Outline and layers
------------------

========================  ====================================================================================
Item                      Value
========================  ====================================================================================
die                       358.830 x 181.710 um, a rectangle with the long edge north, origin at the south-west
                          corner
core                      354.510 x 177.390 um, 2.16 um inside the die on every side
outline                   fixed at RTL freeze (commit ``9d0a57a``, run 007) and unchanged since
signal layers             M1 to M7
supply layers             M8 (horizontal straps) and M9 (vertical straps, the supply pins)
pins                      on the die edge: north and south on M5, west and east on M4
pin shape                 0.024 x 0.096 um on M5, 0.096 x 0.024 um on M4, each on a routing track
obstructions              M1 to M9 over the whole die, in the abstract
========================  ====================================================================================

Pin map
-------

The pins are placed by ``flow/pfs/floorplan.tcl`` from the data flow: each lane pair's bits sit above its memory,
and the south ports, clocks and resets sit at the central channel, east of the header memory. The positions below
are pin centres along the edge, in um from the south-west corner, read from run 015's abstract (``pfs.lef``).

================  =====  ======================================================  =====  ===================
Edge              Layer  Ports                                                   Pins   Span (um)
================  =====  ======================================================  =====  ===================
north             M5     ``fault_in_data`` and ``replay_out_data`` lanes 0 to    768    2.26 to 160.13
                         7, bits 383:0
north             M5     header group: ``fault_in_data[831:768]``,               199    161.66 to 198.19
                         ``fault_in_valid``, ``fault_in_ready``,
                         ``fault_in_last``, ``notify_data``,
                         ``notify_valid``, ``replay_out_valid``,
                         ``replay_out_ready``, ``replay_out_last``,
                         ``replay_out_data[831:768]``, in that order
north             M5     ``fault_in_data`` and ``replay_out_data`` lanes 8 to    768    198.38 to 356.26
                         15, bits 767:384
south             M5     ``page_req_data``, ``page_req_ready``,                  75     177.12 to 184.22
                         ``page_req_valid``, ``page_rsp_data``,
                         ``page_rsp_valid``
south             M5     ``rst_n``, ``clk``, ``aclk``, ``aresetn``,              5      184.32 to 184.70
                         ``scan_en``
south             M5     ``s_axi_*`` (106 pins, inputs and outputs mixed)        106    184.80 to 194.88
south             M5     ``scan_in[23:0]``, then ``scan_out[23:0]``              48     194.98 to 199.49
west              M4     ``return_bus_in[575:0]``, bit 0 lowest                  576    106.32 to 161.52
east              M4     ``return_bus_out[575:0]``, bit 0 lowest                 576    106.32 to 161.52
================  =====  ======================================================  =====  ===================

Lane group k holds ``fault_in_data[48k+47:48k]`` in the west half of its span and ``replay_out_data[48k+47:48k]``
in the east half, each in bit order from west to east. Lane k of a replay leaves above the memory that stores it.

=====  ==================  =====  ==================
Lane   Span (um)           Lane   Span (um)
=====  ==================  =====  ==================
0      2.26 to 18.82       8      198.38 to 214.94
1      24.00 to 40.56      9      220.13 to 236.69
2      42.10 to 58.66      10     238.22 to 254.78
3      63.84 to 80.40      11     259.97 to 276.53
4      81.94 to 98.50      12     278.06 to 294.62
5      103.73 to 120.24    13     299.86 to 316.37
6      121.82 to 138.34    14     317.95 to 334.46
7      143.57 to 160.13    15     339.70 to 356.26
=====  ==================  =====  ==================

The return-bus pins stand on every second M4 track (0.096 um pitch) at the same heights on both edges, so that a
block to the east, abutted or across a channel, takes ``return_bus_out`` straight into its own ``return_bus_in``.

Power
-----

Supply pins
~~~~~~~~~~~

VDD and VSS are the M9 straps of the block's grid, 2.0 um wide on a 6.0 um pitch, the two nets alternating every
3.0 um and running north to south across the core. The grid of run 026 (``flow/pfs/pdn.tcl``) has 59 VDD straps and
59 VSS straps, which the abstract gives as pin shapes. Horizontal M8 straps (0.14 um) lie under them. Rails on M1
and M2 reach the M9 straps by via stacks, and each memory's M4 supply pins are joined by via stacks to M8 stripes
that lie over them and meet the M9 straps. The abstract obstructs every layer up to M9 over the whole die, so the chip routes nothing across the block
and feeds the M9 straps from the bumps above them.

Bump map
~~~~~~~~

The block is fed by micro-bumps 16 um wide on a 40 um grid centred on the die, 9 columns by 5 rows, with VDD and VSS
alternating along every row and every column and VSS at the south-west corner. The map is generated by
``scripts/power_sources.tcl`` from the floorplan database (``make power-sources``, which also writes the sign-off
feed points), and it will change with the grid. The chip takes its bump positions from the script's output, not
from this table, which gives the map that the script places now.

======  ==========  ===============================================  ================================
Row     y (um)      VSS at x (um)                                    VDD at x (um)
======  ==========  ===============================================  ================================
0       10.855      19.415, 99.415, 179.415, 259.415, 339.415        59.415, 139.415, 219.415, 299.415
1       50.855      59.415, 139.415, 219.415, 299.415                19.415, 99.415, 179.415, 259.415,
                                                                     339.415
2       90.855      as row 0                                         as row 0
3       130.855     as row 1                                         as row 1
4       170.855     as row 0                                         as row 0
======  ==========  ===============================================  ================================

That gives 23 VSS and 22 VDD bumps a block. Sign-off feeds each bump into every M9 strap of its net within 8 um of
its centre, 59 points on VDD and 61 on VSS with the grid of run 026.

Supply current
~~~~~~~~~~~~~~

The power below is the sign-off command's figure for run 015 at TT in functional mode, with the activity of the
testbench's sustained workload. The memories' share rests on the typical-only memory views and on the
specification's figures of 5 mW for each 256x128 memory and 1 mW for each register file, so the total is an
estimate.

============================  ==========  ========================
Part                          Power (mW)  Note
============================  ==========  ========================
memories and register files   177.8       estimate
clock network                 12.0
registers                     12.1
combinational logic           18.2
total                         220.0       of which 3.1 leakage
============================  ==========  ========================

At 0.70 V the block draws 314 mA, and eight blocks draw 1.76 W and 2.5 A (run 015, estimate). Run 034's
sign-off records 226.4 mW in total for the current RTL (``runs/signoff.csv``, the same estimate), which it does not
break down by part. The activity comes
from a simulation without cell delays, so glitch power is not included.

Static drop
~~~~~~~~~~~

Sign-off's static drop check passes every item on run 034's final database, against the specification's 3% a rail.
The run did not record the drop of each rail, and the check rests on the same memory power estimate. The chip's own
grid drop adds to the block's, so the chip must allot the block its share of the limit.

Clocks
------

==========  =========  =====================================================================================
Clock       Frequency  Source
==========  =========  =====================================================================================
``clk``     1.0 GHz    the chip's clock controller
``aclk``    500 MHz    ``clk`` divided by two in the chip's clock controller, outside the block
==========  =========  =====================================================================================

Both clocks enter on the south edge (``clk`` at x = 184.42 um, ``aclk`` at 184.51 um) and are timed as one
synchronous pair: every rising edge of ``aclk`` must coincide with a rising edge of ``clk`` at the block's
registers, and no path between them has a synchroniser. The AXI4-Lite slave passes each access to the core domain by
a toggle that relies on each ``aclk`` cycle being exactly two ``clk`` cycles with aligned rising edges, so the
divider must keep that ratio whenever the block is out of reset. The chip balances ``aclk`` against
``clk`` at the block's registers, with the insertion delays below.

========  =====================================  ======  ======  ======
Clock     Figure                                 SS      TT      FF
========  =====================================  ======  ======  ======
``clk``   mean arrival at the registers (ps)     507     386     317
``clk``   model's clock-tree path, min to max    399 to  300 to  244 to
          (ps, rise)                             692     548     465
``aclk``  mean arrival at the registers (ps)     477     349     277
``aclk``  model's clock-tree path, min to max    436 to  319 to  253 to
          (ps, rise)                             523     388     313
========  =====================================  ======  ======  ======

The table is run 034's. The mean arrivals are the project's clock-arrival check on the final database with its
extracted parasitics, and the clock-tree paths are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
(rise) of the timing models. In that check, ``clk`` port registers arrive up to 184.1 ps from the mean at SS (159.8 at
TT, 145.3 at FF), against the specification's 50 ps, which is open.

Every port on ``aclk`` is launched and captured on rising edges of ``aclk``:

=======================================  =========================================================================
Port                                     Phase at the boundary
=======================================  =========================================================================
``s_axi_*`` inputs                       driven from an ``aclk`` rising edge (a ``clk`` edge that coincides with
                                         one), held for the whole ``aclk`` cycle, captured at the next ``aclk``
                                         rising edge
``s_axi_*`` outputs                      launched at an ``aclk`` rising edge, sampled by the master at the next
                                         ``aclk`` rising edge, and never at the ``clk`` edge between the two
``scan_in[23]``, ``scan_out[23]``        ``aclk``, in both modes
``aresetn``                              asserted at any time, released synchronously to ``aclk`` inside the block
=======================================  =========================================================================

A master on ``clk`` serves only if it drives and samples in the ``clk`` cycle that begins at an ``aclk`` rising
edge and holds its outputs for two ``clk`` cycles. In scan shift both clocks run at 100 MHz with the same edges,
so the divider must pass ``clk`` to ``aclk`` undivided, or be bypassed, while ``scan_en`` is high.

Reset and enable
----------------

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Both are active low, asserted asynchronously at
the pins and synchronised inside by two flops of their own clock, so each acts two cycles of its clock after the pin
falls and ends two cycles after it rises. The clocks must run while a reset is asserted.

The power-on sequence for each block:

1. Start ``clk`` and ``aclk`` with their edges aligned, and assert ``rst_n`` and ``aresetn`` together. Each reset
   pin must be held low for at least four cycles of its own clock, and both resets together means both pins low at
   once for at least four ``aclk`` cycles.
2. Make sure that the IOMMU holds no request and owes no answer from this engine, because the reset of both domains
   clears the in-flight vector and an old answer would then be taken for a new page in the same slot.
3. Release both resets. The block is idle with ``CTRL.ENABLE`` clear, and ``fault_in_ready``, ``page_req_valid``,
   ``replay_out_valid`` and ``notify_valid`` are low.
4. Write ``CTRL`` (offset 0x000) with ``ENABLE`` set and ``ENGINE`` (bits 6:4) set to the block's engine number,
   0 to 7, which is different for each of the eight blocks.

The chip and its software must also keep these rules of the interface document:

================================  ==================================================================================
Rule                              Reason
================================  ==================================================================================
route each page response to the   the response carries no engine number, while
block whose engine number         ``page_req_data[55:53]`` names the engine that asked
was in its request
the IOMMU answers each request    a repeated answer that arrives after the slot is reused cannot be told from the
exactly once                      new answer
the translation unit accepts      entries are freed only by replay or abort, so a source that waits for
``replay_out`` within a bounded   ``fault_in_ready`` before it takes replays can deadlock with the block
time, even while
``fault_in_ready`` is low
the compute unit keeps            operations complete in round-robin order of entry, not in arrival order
same-address order itself
after a core reset alone, clear   the in-flight vector survives a core reset alone, and a slot is not reused until
``IN_FLIGHT`` bits (write 1)      its old request is answered, and clearing the bit of a request that the IOMMU
only for requests that the        still holds leaves the slot waiting for an answer that will be dropped
IOMMU has dropped
operations in flight at a core    the block discards them, and the compute unit recovers them, normally by being reset
reset are lost                    together with the block
================================  ==================================================================================

An AXI reset alone returns the slave to idle and leaves the core and its registers as they were.

The late change, carried by the block's ECO level, asks once more for a page whose first answer has status 1
(invalid request), with the same request word, and uses only the second answer (interface document, section on the
late change). The IOMMU then sees such a page requested twice and answers each request once. The views in these
notes are those of the frozen design.

Port budgets
------------

The constraints give each port a budget of the ``clk`` or ``aclk`` cycle, as the specification divides it between
the block and its neighbours. The values are input and output delays in ps, counted from the mean clock arrival
at the block's registers at each corner (``at_mean_arrival``), so the neighbour's share ends where the block's
registers are clocked, not at the ``clk`` pin.

====================  ===============================================  =====  =============  =============
Interface             Ports                                            Clock  Input max/min  Output max/min
====================  ===============================================  =====  =============  =============
fault in              ``fault_in_valid``, ``fault_in_last``,           clk    450 / 0
                      ``fault_in_data``
fault in              ``fault_in_ready``                               clk                   450 / 0
replay out            ``replay_out_ready``                             clk    450 / 0
replay out            ``replay_out_valid``, ``replay_out_last``,       clk                   450 / 0
                      ``replay_out_data``
notify                ``notify_valid``, ``notify_data``                clk                   400 / 0
page request          ``page_req_ready``                               clk    550 / 0
page request          ``page_req_valid``, ``page_req_data``            clk                   550 / 0
page response         ``page_rsp_valid``, ``page_rsp_data``            clk    550 / 0
return bus            ``return_bus_in``                                clk    500 / 0
return bus            ``return_bus_out``                               clk                   500 / 0
control               ``s_axi_*``                                      aclk   1000 / 0       1000 / 0
scan, chains 0 to 22  ``scan_en``, ``scan_in[22:0]``,                  clk    500 / 0        500 / 0
                      ``scan_out[22:0]``
scan, chain 23        ``scan_in[23]``, ``scan_out[23]``                aclk   500 / 0        500 / 0
resets                ``rst_n`` (clk), ``aresetn`` (aclk)                     0              
====================  ===============================================  =====  =============  =============

The reset pins are bounded by a 1,000 ps maximum delay to the first synchroniser stage and have no hold check. Every
input is constrained as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF, and the chip must
drive and load the pins no worse. Clock uncertainty is 30 ps for setup and 8 ps for hold, and the derates are 5%
early and late on cells and wires, with 10% on the memories. In scan shift every port has 2,000 ps in and out of a
10 ns cycle on its own clock.

Run 034's timing models give these arcs at the block's pins, the worst of each group (the largest setup and hold
value of either edge, and the later clock-to-output edge at 10 fF), as ``scripts/port_arcs.py build/pfs/views``
prints them. A setup value is the time by which data must reach the pin before the ``clk`` or ``aclk`` edge at the pin (negative:
after it), a hold value the time for which it must stay after that edge, and the clock-to-output time is at 10 fF.
They include the block's clock insertion, which is why the hold values are large.

==================================  =========  =========  =========  =========  =============  =============
Ports                               Setup SS   Setup FF   Hold SS    Hold FF    Clock to out   Clock to out
                                    (ps)       (ps)       (ps)       (ps)       SS (ps)        FF (ps)
==================================  =========  =========  =========  =========  =============  =============
``fault_in_valid``                  -66.0      -98.4      336.1      229.2
``fault_in_last``                   -110.0     -117.8     350.5      239.9
``fault_in_data``                   116.5      43.4       424.8      313.2
``fault_in_ready``                                                              661.9          395.7
``replay_out_ready``                -18.0      34.6       322.9      199.0
``replay_out_*``                                                                795.4          444.3
``notify_*``                                                                    763.2          450.1
``page_req_ready``                  -135.3     -51.5      352.6      205.1
``page_req_valid``, ``_data``                                                   858.1          509.4
``page_rsp_*``                      -187.9     -159.0     410.1      249.7
``return_bus_in``                   -123.8     -145.8     343.0      244.0
``return_bus_out``                                                              631.1          371.4
``s_axi_*`` inputs                  -89.4      -103.7     400.6      226.1
``s_axi_*`` outputs                                                             961.9          569.8
==================================  =========  =========  =========  =========  =============  =============

In run 034's sign-off, setup at SS misses by up to 196.8 ps at 1,693 endpoints, the worst from ``fault_in_data``
into the fault intake's buffer flops, and by 0.6 ps at TT at one endpoint; hold misses at every corner (up to
55.6 ps at FF), since the repair stage did not complete on that database. All are open. The input setup values of
``fault_in_data`` above exceed the interface's budget for the same reason.

Return bus
----------

The block carries exactly two pipeline stages of the neighbour's 576-bit return bus. ``return_bus_out`` equals
``return_bus_in`` delayed by exactly two ``clk`` cycles, with no logic between and no reset. The first stage stands
at the west edge beside ``return_bus_in`` and the second at the east edge beside ``return_bus_out``, so the run
across the block (about 350 um, with repeaters in the logic band) is one register-to-register path inside the
block. The
neighbour west of the block has 500 ps of the cycle to reach ``return_bus_in``, and the load east of the block has
500 ps from ``return_bus_out``, both counted from the block's mean clock arrival. Both stages are scan flops and
sit in the core chains, so the bus contents are lost in scan shift.

Scan and test
-------------

Every flip-flop is an ``SDFHx1`` in one of 24 chains, stitched by location after placement. The chains below are
those of run 034's final database, whose scan flush passed on all 24.

=========  =====  =====================  ===============================================================
Chains     Clock  Flip-flops each        Output
=========  =====  =====================  ===============================================================
0 to 22    clk    712 or 713             inverted or not, by the parity of the length (``SDFHx1`` has only
                                         ``QN``)
23         aclk   88                     not inverted
=========  =====  =====================  ===============================================================

``scan_en`` is the only test control: high for shift, low for function and capture. The clock gates take it on
their test enable, so every register is clocked in shift. There is no test-mode pin, no lockup latch between chains
and no scan compression. During shift both clocks run at 100 MHz with the same edges, ``rst_n`` and ``aresetn`` are
held high, and every other input can be held at zero, as in the project's scan flush check. No chain ends on a
reset synchroniser's first stage.

The constraints cover functional mode and scan shift only. Capture is not constrained, at speed or at the shift
rate, and no ATPG patterns have been generated. Each scan input reaches the first flop of its chain through a port
buffer. Hold in shift mode misses in run 034's sign-off, as in functional mode, with no repair stage completed. In functional mode ``scan_en`` must be held low, and the
sign-off of the block assumes it.

Views
-----

``make views`` writes the hand-off views of the final database into ``build/pfs/views/``. It needs the routed
and filled database (``make final``). Each timing model is written by ``flow/views.tcl`` in an OpenROAD session of
its own, with one corner's Liberty loaded, the final SPEF, propagated clocks from a zero source latency and the
functional SDC without its ``set_driving_cell``.

=====================  ==================================================================================
File                   Contents
=====================  ==================================================================================
``pfs.lef``            abstract: outline, signal and supply pins, obstructions on M1 to M9
``pfs_ss.lib``         timing model at SS (0.63 V, 100 C), for setup
``pfs_tt.lib``         timing model at TT (0.70 V, 25 C)
``pfs_ff.lib``         timing model at FF (0.77 V, 0 C), for hold
``pfs_*_early.lib``    early model at each corner (``pfs_ss_early``, ``pfs_tt_early``, ``pfs_ff_early``): the
                       same model with the earliest clock-to-output arrival in its clock-to-output tables, for
                       ``read_liberty -min``
``pfs.gds``            layout, with the memories and register files as empty cells
``pfs.v``              final netlist, without fillers and taps
``pfs.spef``           parasitics of the final layout, one extraction used at every corner
``pfs_func.sdc``       functional constraints
``pfs_shift.sdc``      scan-shift constraints
=====================  ==================================================================================

For placement and routing the chip takes the abstract, and for timing the models at SS and FF, each read with
``read_liberty -max`` and its early model with ``read_liberty -min``. Flat timing with
``pfs.v``, ``pfs.spef`` and the SDCs gives what the models leave out and is the reference for sign-off at the top.
``scripts/check_views build/pfs/views`` checks that every view is present and well formed, and compares a sample of
the models' input setup and hold arcs and clock-to-output arcs with the timer on the final netlist and SPEF, each
corner in its own session, within 2 ps: the models' clock-to-output arcs with the block's latest arrival, and the
early models' with its earliest. On run 034's views the 172 sampled arcs at each corner equal the block's timing to
within 0.00 ps, and the latest clock-to-output exceeds the earliest by up to 36.5 ps at SS, 24.8 at TT and 19.1 at
FF, which the early models carry.

These limits of the views matter at the chip:

- The models describe functional mode only (``scan_en`` held low). Scan shift is timed flat with ``pfs_shift.sdc``.
- The setup and hold arcs are single values, taken with an ideal transition at the pin, and do not follow the
  slew that the chip drives.
- Each model's clock-to-output arcs hold the latest arrival only (``write_timing_model``), so a top that reads
  hold from them alone is optimistic by up to 36.5 ps at SS and 19.1 ps at FF (run 034's views). The early models
  move each output's clock-to-output tables by the difference between the earliest and the latest arrival at the
  port, taken with no load beyond the block's own net; where the earliest and latest paths end in different
  drivers, that difference changes with the load, and flat timing is the reference.
- The models carry no derate. The chip applies its own.
- The Liberty lists VDD and VSS as input pins without arcs, while the abstract gives them as supply pins.
- The memories and register files have no layout in the kit, so they stay empty cells in ``pfs.gds`` and black boxes
  to DRC and LVS. The chip's stream-out must accept empty cells named ``fakeram_256x128`` and ``fakeregfile_32x46``.
- The SDCs source ``/opt/signoff/sdc.tcl`` for the mean-arrival reference.

Estimates
---------

The kit gives the memories and register files a typical view only. The block times them at SS and FF with that
view and a 10% derate, so every figure that rests on the memories' timing or power is an estimate: internal slack at
every corner, the supply current and the static drop above. No port arc passes through a memory, so the models' port
arcs rest on the standard cells alone.
