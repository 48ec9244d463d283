Placement: write acceptance, page request and counters restructured
===================================================================

Run 011d missed 1.0 GHz by 264 ps at placement. Its worst families were the replay buffer's write acceptance (the
choice of memory decoded, compared with the skid's and reduced over 17 memories, then sent back to every memory
enable and to the extractor in the same cycle), ``page_req_ready`` into the request unit's pick, and the control
registers' event counters. The RTL of commit ``decb40c`` changes all three, and its port traces equal those of
commit ``82cbf14`` cycle for cycle in all twelve bench runs:

- ``write_accept`` is the inverse of one register, loaded in a read cycle from ``write_overlap``, which the extractor
  forms from its own registers. The assertion ``a_conflict_exact`` checks in every run that it equals the old term.
- The request unit keeps the pick, the slot after it, the rest of its queued slots and the request word in two
  registered versions, one for a cycle in which the output is loaded and one for a cycle without. The handshake is
  registered in four copies that choose the version, so ``page_req_ready`` reaches only a 2:1 select in front of
  each ``page_req_data`` flip-flop. The slot is named in ``request_pick`` a cycle after its request is loaded.
- Each event counter has its own clock gate and counts in two 16-bit halves with a registered carry, since synthesis
  mapped a 32-bit increment as a ripple chain (-311 ps in an intermediate placement).

The placement ran with the flow of commit ``6875b12``, which is the same as that of run 011d up to placement.

=======================  ==========  ==========  =========  ======  ===========  ===================
Run                      WNS (ps)    TNS (ns)    Below -50  Cells   Flip-flops   Synthesised area
=======================  ==========  ==========  =========  ======  ===========  ===================
011d (``82cbf14``)       -264.2      -17         136        79,206  15,635       34,446 um2
012 (``decb40c``)        -122.7      -8.8        72         81,884  16,029       34,538 um2
=======================  ==========  ==========  =========  ======  ===========  ===================

Endpoint families below -50 ps in run 012, with each family's worst start:

::

  -122.7    62  u_page_request.load_state_reg[*]                     <- queued_fresh_reg[*]
   -82.0     2  u_replay_engine.g_read_slice[*].g_lane.row_q_reg[*]  <- u_replay_buffer...u_macro/rd_out[*]
   -78.0     3  u_waiter_tracker.open_pages_reg[*]                   <- u_waiter_tracker.place_file_reg[*]
   -71.8     2  u_page_request.hold_state_reg[*]                     <- queued_fresh_reg[*]
   -63.2     1  u_waiter_tracker.incoming_bit_reg[*]                 <- lookup_retry_reg
   -54.5     2  page_req_data_reg[*]                                 <- core_reset_reg

The write stage's family (-264 ps) and the counters (-114 ps) have no endpoint left below -50 ps. The port path
``page_req_ready`` to ``page_req_data`` is at -43 ps. The worst family is now the search over the request unit's
remaining slots: synthesis builds it as a chain of 30 AND gates despite its two levels of eight, because without
wires it has over 100 ps to spare.

The bench passes (check-point 32 cycles, replay 2, response to first beat 9), and so does every run with the RTL's
assertions turned on. Coverage is 100% of lines and 99.8% of branches, and the mutant draw is caught at 28 of 30 and
19 of 20 with the three survivors described in the verification plan. Starting utilization in the fixed outline is
55.9% against the floorplan check's bound of 56.0%. The clock tree, routing and gate-level simulation have not run on
this RTL, and the L = 2 and 4 configurations of the new request unit have not been simulated.

A version that also took ``replay_out_ready`` off every clock-gate enable of the replay engine, the worst family after
the tree in run 011d, moved a port event under back-pressure and placed the port's path to ``replay_out_data`` at
-151 ps, so it was not taken.

Runs 012b and 012c: the remaining families
------------------------------------------

A further change kept the fresh slot out of the request unit's search over the rest and compared it afterwards,
kept the searches' group flags as nets of their own through synthesis, dropped the reset term from the request
word's select, and registered the waiter tracker's pushed entry as a number and each queue place's file decoded. Its
port traces equal those of commit ``decb40c`` in all twelve runs, the bench and the assertion runs pass, and the
mutant draw gives 28 of 30 and 19 of 20. Every family of the table above left the list below -50 ps, yet the
placement (run 012b) came out at -361.9 ps:

::

  -361.9   34  return_bus_out[*]                      <- return_bus_out_reg[*]
  -111.2    2  u_fault_intake.arm_first_reg[*]        <- core_reset_reg
  -107.4   46  u_replay_engine.pointer_mask_reg[*]    <- core_reset_reg
  -102.5    2  slots_used_reg[*]                      <- u_page_table.fired_reg

Global placement had left the output buffers of 34 ``return_bus_out`` ports at the west edge, 340 um from their
pins, and the flow's return-bus step moves only the second stage's flip-flops to the east edge, not the buffers
behind them (+224 ps in run 012). The core reset's tree was built longer than in run 012. A second placement (run
012c), whose netlist differed only by a five-bit copy of the request slot, gave -344.1 ps with other families at
the top (-236 ps into ``write_row_data``). Two placements of nearly the same netlist thus differ by 100 to 200 ps
in their worst families, so this change was not taken; it waits for the return-bus step to move the port buffers
and for the core reset to be copied per unit, after which a placement can judge it.

Run 012d: the return-bus buffers moved with their flip-flops
------------------------------------------------------------

The return-bus step of commit ``11e897a`` moves each port's buffer, and the inverter between it and the flip-flop,
to the stage flip-flop beside the pin (1,728 cells). Placed with the uncommitted RTL of run 012b and the supply grid
of commit ``89c6102``, the design came out at -111.3 ps, TNS -9.1 ns, with 63 endpoints below -50 ps and no
return-bus path among them:

::

  -111.3     2  u_fault_intake.arm_first_reg[*]             <- core_reset_reg
  -107.4    46  u_replay_engine.pointer_mask_reg[*]         <- core_reset_reg
  -103.3     2  slots_used_reg[*]                           <- u_page_table.fired_reg
  -100.1     1  u_fault_intake.first_armed_reg              <- core_reset_reg
   -81.1     6  u_waiter_tracker.open_pages_reg[*]          <- core_reset_reg
   -79.0     1  page_req_data[*]                            <- page_req_data_reg[*]
   -76.7     1  fault_in_ready_reg                          <- core_reset_reg

The core reset's tree from its one synchroniser now leads the misses. The step has not been placed with the RTL of
commit ``decb40c`` alone, and the RTL of run 012b stays out of the repository until it has its own review.
