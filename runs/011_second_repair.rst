Placement: lane registers held in place, and a second repair
============================================================

Run 010 still had its worst paths where the placer left lane registers far from their memory and pins: lane 15's
beat registers, fed from its read register at the die's west end, missed by 377 ps. Three placements of the RTL of
run 010 (commit ``82cbf14``) tried two remedies with the flow of commit ``d699c71``.

==========================================================  ==========  ========  ======  =================
Placement                                                   WNS (ps)    TNS (ns)  Cells   Worst family
==========================================================  ==========  ========  ======  =================
010: as before                                              -376.9      -21       78,397  replay_out_data
011a: 6,880 lane registers held in their memories' columns  -838.3      -95       85,195  memory write data
011b: read and beat registers held, repair run twice        -402.3      -41       82,984  (not analysed)
011c: nothing held, repair run twice                        -268.6      -16       79,172  clock-gate enables
==========================================================  ==========  ========  ======  =================

Holding the registers (placed in rows before global placement, fixed while it ran, then legalised with the rest)
made things worse. With the staging buffers held in the columns, repair added 13,234 buffers in place of 6,436 to
carry their lanes to the extractor in the middle, and a memory's write data from the central skid register
arrived 838 ps late through a wire with a slew of 1.6 ns, left by the legalization after repair, which moved cells
by up to 52 um.

That last point applies to every run. Legalization after the first ``repair_design`` moves cells by up to 75 um,
and the wires it stretches are left with slews over 1.5 ns (1,756 ps on the path that gave run 009's worst slack).
Placement now repairs again after that legalization, which moves cells by less than 6 um. Run 011c keeps that and
holds nothing, and its lane outliers are gone from the misses:

::

  -268.6     2  (clock-gate enables)                               <- u_page_extractor.write_row_macro_reg[*]
  -254.7     1  u_replay_buffer.written_valid_reg                  <- u_page_extractor.write_row_macro_reg[*]
  -241.7     7  u_replay_buffer.g_macro[*].u_sram.u_macro/ce_in    <- u_page_extractor.write_row_macro_reg[*]
  -177.7    31  u_page_request.after_pick_reg[*]                   <- page_req_ready
  -100.4     2  u_control_regs.aborted_reg[*]                      <- u_control_regs.aborted_event_reg

The worst family is now the write stage's choice of memory (``write_row_macro``) into the memories' enables and
their slices' clock gates; 129 endpoints are below -50 ps.

The placed database has 23 chains of 675 or 676 flip-flops on ``clk`` and one of 88 on ``aclk``, and
``make scan-flush`` passes every chain.

Clock tree and global routing
-----------------------------

Run 011c went on through the tree (13 minutes) and global routing (15 minutes, overflow 28 after ten iterations,
against 247 in run 009):

::

  ss setup WNS -373.0 ps, TNS -34630.0 ps (scan_en low); hold WNS -133.3 ps, TNS -1428.5 ps
  ff setup WNS -102.3 ps, TNS -906.6 ps (scan_en low); hold WNS -109.5 ps, TNS -5851.1 ps
  hold cells 10618, margin 10 ps

  clock_arrival: clk ss registers 15546 pins, 380.0 to 560.5 ps, mean 477.8 ps, skew 180.5 ps
  clock_arrival: clk ss port registers 5713, furthest 76.0 ps from the mean (limit 50)
  clock_arrival: clk ff port registers 5713, furthest 51.7 ps from the mean (limit 50)

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M4             1201248        731605           60.90%             1 /  0 / 2
  M5             1224081        414704           33.88%             0 /  4 / 17
  Total          7131661       3112605           43.64%             3 /  6 / 28

After the tree the worst paths are clock-gate enables: the write stage's choice of memory (-373 ps) and
``replay_out_ready`` into the read slices' clock gates (-342 ps). A clock gate is clocked at the root of its
branch, well before the registers behind it, so an enable from an input port with a 450 ps budget loses that
insertion delay. At global-route parasitics the worst setup is -485 ps at SS and -432 ps at FF.

The first pass of detailed routing took 56 minutes and 43 GB at 8 threads and left 74,953 violations, against
86,385 in run 009, with the same spread over the layers. The run was stopped there, at the end of the session:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  EOL                  0   3125      0    797      0    709      0    878      0    320      0     28
  Metal Spacing      144   1325      0   1749      0   1820      0   1431      0   6893      0     84
  Rect Only            0      0      0      0      0   1481      0   3280      0      0      0      0
  Short                0   4888    216   2951     30   2143    392    319    839    478     27     63
  eolKeepOut           0  14043      0   2567      0   4258      0   3927      0   1192      0    105

Of the 10,618 hold cells, 7,520 drive a scan input directly and 261 drive another hold cell. The chains are stitched
by location across the clock gates' branches, and the tree leaves 180 ps of skew between registers at SS, so
neighbours in a chain often sit on branches far apart in arrival.

Run 011d stitches each strip of a chain branch by branch: the flops behind one clock gate follow each other, in the
same serpentine order as before, and the branches follow each other by their centres. Placement and the tree were
run again with that stitch only:

==============================  ==================  ==================
Figure after the tree, SS       011c                011d
==============================  ==================  ==================
hold cells                      10,618              4,760
hold cells on scan inputs       7,520               1,361
cells                           92,632              86,836
setup WNS / TNS                 -373.0 / -35 ns     -347.3 / -26 ns
hold WNS / TNS at SS            -133.3 / -1.43 ns   -146.6 / -0.63 ns
hold WNS / TNS at FF            -109.5 / -5.85 ns   -122.3 / -0.55 ns
==============================  ==================  ==================

The placed WNS was -264.2 ps, every chain of the placed database flushes and the floorplan check passes (chains of
675 and 676 on ``clk`` and 88 on ``aclk``). Run 011d was not taken to global routing in this session.
