Placement at full size
======================

The first placements of the full design were run to find a flow that places 73,000 cells inside the CI time and to
see which paths set the clock. All runs are at L = 1 on the RTL of the change of width, at the slow corner (SS,
LVT), with 5% derates on cells and nets, 10% on the memories, 30 ps of setup uncertainty and parasitics estimated
from placement. The flow has no timing repair after placement yet, so the figures show the synthesised logic as
placed and buffered.

==========  ================================================  ===========  ====================  ===========
Run         Change                                            WNS (ps)     TNS (ns)              Place time
==========  ================================================  ===========  ====================  ===========
002a        timing-driven global placement (L = 2)            not reached  stopped after 25 min
002b        wirelength-driven, as synthesised                 -1,451.5     not recorded          3 min 42 s
002c        ABC's buffers removed before placement            -2,006.6     -2,840                4 min
002d        fanout bound of 16 for repair_design              -2,158.8     -3,138                4 min
002e        shared enables turned into clock gates            -1,054.4     -963                  6 min
==========  ================================================  ===========  ====================  ===========

Run 002a spent its time in the placer's virtual repair, which rebuffered the 13,876-pin scan enab  le and the wide
selects at every timing-driven step, so placement is wirelength driven and the chains are stitched before repair.

In run 002b the worst path ran from the staging-buffer select through a chain of 16 ABC buffers, each with a fanout
of ten, into the extractor's lookup stage. Run 002c removed those buffers, but repair_design's slew repair then
strung the same nets into chains of up to 30 repeaters along their loads, for example on the write-stage valid,
which reaches a multiplexer in front of every write-data flop of the 17 memories:

::

  u_page_extractor.write_valid_reg/QN   94.5 ps
  load_slew15125 ... load_slew15089     866 ps in 30 BUFx6f
  _074714_/Y (INVx4)                    981.4 ps

The fanout bound in run 002d turned those chains into trees, and showed the next cause. ABC had folded the late
lookup fire into the AND terms of the 32-to-1 lane multiplexer, so the fire passed through the whole multiplexer
tree. Run 002e maps every register group with a common enable to an ``ICGx1`` clock gate (168 gates), which took
the enables out of the data paths and took 1.1 ns off the worst path.

Placed design of run 002e: die 358.8 x 181.7 um, 73,341 cells, 13,651 flip-flops, 57% utilization, 0% SLVT, 23
chains of 590 flip-flops on ``clk`` and 88 on ``aclk``. The worst paths are now logic depth in the RTL:

=====================================================  ============  ========================================
Path                                                   Slack (ps)    Cause
=====================================================  ============  ========================================
``u_fault_intake.present_buffer_reg`` to the lookup    -1,054        staging-buffer select on 1,664 bits, then
key                                                                  a priority pick and a 32-to-1 multiplexer
``u_replay_engine.pointer_reg`` to ``entry_state``     -1,024        256 magnitude compares, a 256-way pick,
                                                                     an 8-to-256 decode
``s_axi_rdata`` from core registers                    -270          read multiplexer of the status registers
=====================================================  ============  ========================================

Not done in these runs: timing repair (``repair_timing`` made no progress on the lookup path in 300 iterations and
stopped with an internal assertion in a second trial), hold, and routing.
