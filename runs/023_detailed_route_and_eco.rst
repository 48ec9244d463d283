Run 023: detailed routing of the current design, and a first physical ECO trial
=================================================================================

Run 023 is ``make route THREADS=8`` (21 passes, the flow's default) on the global-routed database of run 022: the
RTL and flow of commit ``0c51285`` with the supply grid of commit ``dca533d``. The stages before it were not run
again; their databases were copied from run 022, and their input stamps show that no input changed.

Can a second routing session continue?
--------------------------------------

Before the full route, ``detailed_route`` was started on run 022's database after its one pass (61,679
violations), to learn whether routing can be split into stages that each save the database. It did not continue
from the saved wires: it ran pin access again (6.3 minutes), reported

::

    [ERROR DRT-1231] Pin buffer_lanes_reg\[395\]/SI does not have access point

and went through the first pass's sweep of the whole die again, at more memory than a route from the global route
(36.6 GB at 20% after 5 minutes, against 26.5 GB at 20% after 8 minutes in run 023). It was stopped there. Detailed
routing therefore stays one make stage. With the pass times below, that stage takes well over three hours at 8
threads (2.5 hours for the first three passes alone), which does not fit one session with sign-off beside it.

Passes
------

The router's own count after each pass, from the route log (8 threads, pin access 7 minutes before pass 0):

=====  ==========  ==========  ========
Pass   Violations  Minutes     Memory
=====  ==========  ==========  ========
0      61,679      54.8        42.7 GB
1      18,843      56.8        41.7 GB
2      16,075      40.2        41.1 GB
3      2,055       25.1        39.5 GB
4      1,080       6.8         38.6 GB
5      871         3.4         38.2 GB
6      767         4.5         38.2 GB
7      716         3.7         38.2 GB
8      626         5.1         38.2 GB
9      561
10     407
11     309
12     192
...
18     49
19     44
20     37
=====  ==========  ==========  ========

The stage ended after its 21 passes with 37 violations, in 268.9 minutes of detailed routing (``route.txt``).
Passes 9 to 20 ran beside CI and an ECO trial, so their minutes are left out.

Pass 0 repeats run 022's count exactly (61,679), as a route at a fixed thread count should. The first three passes
take 2.5 hours; after pass 3 each pass takes minutes and removes about a tenth of what is left. After pass 8 the
largest groups are shorts on M5 (341) and M3 (236), end-of-line keep-outs on M2 (201), and spacing on M6 (170)
and M5 (131):

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     28      0      8      0     29      0      7      0
    EOL                  0     50      0     15      0     16      0      8      0     16      0      1
    Metal Spacing       10     22      0     96      0     15      0    131      0    170      0      2
    Recheck              2     29      0     20      0      7      0      1      0      0      0      0
    Short                0     90      7    236      1     46      1    341      1    109      1     56
    eolKeepOut           0    201      0     50      0     89      0     38      0     81      0     24

Timing after routing
--------------------

The route stage's own report, on parasitics extracted with the platform's rules:

::

    detailed route 268.9 min, 21 passes
    detailed route violations 37
    hold cells in the design 4631
    ss setup WNS -174.7 ps, TNS -46924.7 ps (scan_en low); hold WNS -71.3 ps, TNS -652.8 ps
    ff setup WNS 80.8 ps, TNS 0.0 ps (scan_en low); hold WNS -57.6 ps, TNS -5285.4 ps

A scratch timing session on the routed database and its SPEF at SS, with ``scan_en`` held low, found these paths
(its setup TNS, -54.1 ns, also counts the ``aclk`` group):

- setup, ``clk``: -174.7 ps from ``u_replay_buffer.skid_row_valid_reg`` through a chain of repair buffers and the
  write-data selects to ``wd_in[12]`` of replay-buffer memory 8. The memory's 50 ps setup and 500 ps of clock
  latency at the flop against 386 ps at the memory take most of it.
- setup, ``aclk``: -49.4 ps into ``s_axi_rdata_reg[22]``.
- hold, ``clk``: -10.2 ps at ``replay_out_data_reg[309]``, and a few more of the port registers. The route report's
  -71.3 ps has ``scan_en`` free.

No post-route repair stage exists yet (item 5 of the closure).

The final stage (``make final THREADS=8``) then took 9.6 minutes: 617,489 fill cells, the placement check clean,
and a GDS of 249 MB, from which ``runs/final.png`` is drawn. Sign-off's routing, slack and clocks checks were started
on it, each with its own output folder, with a scratch configuration that names run 023's files. The slack check
ended (19.3 minutes) and fails; its figures are estimates where a path touches a memory (typical-only views):

::

    FAIL  slack        28 of 36 items passed, 1158 s
      fail setup/func/SS: -0.17468 ns, u_replay_buffer.skid_row_valid_reg/QN to
           u_replay_buffer.g_macro[8].u_sram.u_macro/wd_in[12]; 1428 of 34791 endpoints miss, by 49.9 ns in all
      fail output_setup/func/SS: -0.007237 ns, page_req_valid_reg/QN to page_req_valid; 1 of 1572 endpoints miss
      fail hold/func/SS: -0.010824 ns, fault_in_data[14] to buffer_lanes_reg[14]/D; 35 of 34789 endpoints miss
      fail hold/func/TT: -0.020367 ns, ...hold_q_reg[27]/QN to replay_out_data_reg[363]/D; 91 endpoints miss
      fail hold/func/FF: -0.031647 ns, ...hold_q_reg[3]/QN to ...hold_q_reg[2]/SI; 288 endpoints miss
      (shift mode: the same hold figures)

The routing and clocks checks had not ended when the session stopped. DRC, LVS and the drop check have not run.

Physical ECO: first trial
-------------------------

The ECO stage of ``eco/eco.mk`` was written in this run's time and tried on run 022's one-pass database (the only
routed database of the current design then). Its steps:

1. ``eco-synth``: the patched RTL through the frozen flow's own ``flow/synth.tcl`` (85,096 cells, 16,126 flops,
   against 83,303 frozen). This netlist is the one that sign-off's equiv check compares at ``pfs_eco``.
2. ``eco/eco_netlists.tcl``: the frozen and the patched RTL through the same generic steps, and the wire names of
   each flop before the purge.
3. ``eco/eco_cones.py``: the flops whose next state changed, by structural keys of the generic netlists; then,
   back from those flops' D and clock pins in the patched netlist, each net is taken from the start database where
   a net there is proved equal by Yosys's SAT on the two cones (candidates from 2,048 random patterns), and the cell
   that drives it is copied where none is.
4. ``eco/eco.tcl``: the edits on the start database, a sweep of the cells left without a load, the new cells placed
   at the mean of their neighbours and legalised with every start cell locked, then incremental global and
   detailed routing.

What the trial found:

- Structural keys of the two mapped netlists are no way to find the change: ABC maps the flat design differently
  after any change, so 9,367 pins and 40,438 new cells differed. At the generic level 3,105 flops differ, most of
  them only in structure; copying their whole cones would have added 34,008 cells.
- 81 frozen flops are named after another wire in the patched netlist (``queued_fresh_key_reg[*]`` is
  ``u_page_table.fired_key_reg[*]`` there, since the late change takes the port's alias away). They are matched
  by the RTL wire names that they drive before synthesis purges them, and keep their frozen names.
- With proofs, 6,704 candidate nets were tried in 11 rounds of about 3 minutes (6 Yosys runs side by side) and
  3,719 start nets were taken: 621 D pins and the clock pins of the 114 new flops are edited, and 5,242 cells are
  new. Most of the 3,105 flops keep their D net, proved equal.
- Placement legalised the new cells with the start cells locked: largest displacement 11.6 um, wire length up
  0.5%.
- The incremental global route did not end within 55 minutes (one core, beside run 023's route) and was stopped,
  so no ECO database was written. A second trial that logged each step took 2.3 minutes from reading the database
  through the edits, the sweep, the clock pins and legalisation. It then spent over 30 minutes in
  ``global_route -end_incremental`` before it was stopped. The incremental global route is the step to replace.

5,242 new cells is more than the change needs: many of them are copied because their net's signature was shared by
many start nets (rare-event logic such as slot decodes) and only three candidates are tried for each. The ECO has
not been signed off, its equiv check has not run, and no `[frozen]` exception list has been generated from it.

The ECO scripts are not run by CI: their netlist step alone takes about 4 minutes and the proofs about half an
hour on this design.
