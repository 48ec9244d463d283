Key stage and retry registers
=============================

In run 009 every family of placed misses after the replay-data outliers started at one register of the page table,
``fired_first``, whose cone through the lookup's stall and fire reached the intake's buffer control, the extractor's
start and six clock-gate enables in one cycle (-295 ps). The extractor now has a key stage, so that the page table
compares the next key with all 32 slots a cycle early into a registered match at L = 1. A lookup that stalls in the
cycle in which new lanes move up is looked up again from retry registers, so the select and move no longer wait for
the stall, and a staging buffer is released from registers a cycle after ``op_done``. The request unit takes the
slot of the last lookup from registers of its own. Port effects are in the interface and the fourth review in the
design review.

Run 010 places the changed RTL with the flow and floorplan of run 009. Three placements of earlier versions of the
change came first (WNS -520, -495 and -327 ps). The third showed a new family, the registered match loaded from the
multiplexed key behind the retry flop (-327 ps), which the last version removes by comparing only flop outputs.

=============================================  ==================  ==================
Family at placement, SS (endpoint <- start)    run 009             run 010
=============================================  ==================  ==================
intake arm_first, first_armed, op_valid        -295 ps             above -50 ps
fault_in_ready                                 -269 ps             above -50 ps
clock-gate enables from the page table         -241 ps             above -50 ps
extractor started, present                     -235 ps             above -50 ps
intake present_buffer, busy, full              -228 ps             above -50 ps
request pick from the fire                     -162 ps             -179 ps, now from page_req_ready
replay buffer ce_in from write_row_macro       -63 ps              -242 ps
replay_out_data from the beat registers        -578 ps             -377 ps
WNS / TNS                                      -577.8 ps / -24 ns  -376.9 ps / -21 ns
endpoints below -50 ps                         150                 148
synthesised cells / flip-flops                 74,171 / 15,187     75,799 / 15,635
=============================================  ==================  ==================

::

  -376.9    18  replay_out_data_reg[*]                             <- u_replay_engine.g_beat_slice[*].from_hold_reg
  -268.5     2  (clock-gate enables)                               <- u_page_extractor.write_row_macro_reg[*]
  -254.6     1  u_replay_buffer.written_valid_reg                  <- u_page_extractor.write_row_macro_reg[*]
  -241.6     7  u_replay_buffer.g_macro[*].u_sram.u_macro/ce_in    <- u_page_extractor.write_row_macro_reg[*]
  -178.6    31  u_page_request.after_pick_reg[*]                   <- page_req_ready

The worst family is still the placer's: lane 15's beat registers stand at the west end of the die, far from their
pins. The write arbitration into the memories' enables got worse without an RTL change there, also from where the
placer put its registers. Both need placement guidance for the lane slices rather than RTL. The request pick now
waits on the ``page_req_ready`` input (550 ps input delay).

Bench, coverage (100% of lines, 99.7% of branches), mutants (28 of 30 and 19 of 20, the same three survivors as
before at new lines) and ``make model`` passed on the changed RTL. Not run on it: the clock tree, routing and
sign-off.
