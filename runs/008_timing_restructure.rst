Timing restructure after RTL freeze
===================================

Runs 004 and 007 showed that the slow-corner misses at placement came less from logic depth than from late signals
that fan out across the die: the staging-buffer select into 1,664 multiplexers, the lookup fire into the enables of
four units, the 256-entry free-entry search, the replay pick's encode and decode into 256 entry states, and
``replay_out_ready`` into the memories' address pins. Without wires the same netlist missed by only 119 ps. The RTL
was restructured after freeze so that each of these is computed a cycle ahead into registers, one-hot where it
selects, and late signals reach only a final gate in front of a flop or a clock-gate enable (commit ``0bf608f``;
the port effects are in the interface, the third review in the design review).

Run 008 places the restructured netlist with the flow of commit ``a7508c0`` (density 0.50, outline fixed at freeze).

==============================  ==================  ==================  ==================
Figure (placement, SS)          run 004 (frozen,    run 007 (frozen,    run 008
                                density 0.70)       density 0.50)       (restructured)
==============================  ==================  ==================  ==================
WNS                             -902.3 ps           -1,504.0 ps         -366.2 ps
TNS                             -354 ns             -742 ns             -22 ns
endpoints below -50 ps          1,571                                   176
synthesised cells / flip-flops  69,752 / 13,651     69,752 / 13,651     74,171 / 15,187
placed cells                    78,453              74,188              77,788
start utilization               54.0%               54.0%               55.0%
==============================  ==================  ==================  ==================

Every path left below -150 ps starts at the lookup stage's key register and runs through the page table's compare
of 32 slot keys, the stall for a new page with no free slot, and the lookup fire into the intake's buffer control:

::

  -366.2     2  u_fault_intake.arm_first_reg[*]         <- lookup_key_reg[*]
  -362.1     1  fault_in_ready_reg                      <- lookup_key_reg[*]
  -348.7     1  op_valid_reg                            <- lookup_key_reg[*]
  -304.2     7  (clock-gate enables)                    <- lookup_key_reg[*]
  -193.5     8  u_page_extractor.write_row_data_reg[*]  <- lookup_key_reg[*]

Requirement 7 keeps the compare and the allocation in one cycle, and a stall on every lookup while the table is
full was tried and rejected: the entries run hung, because a lane that joins a pending slot waited for a free one,
and the workload's check-point rate fell to 43 cycles. The next step is to keep the fire away from the intake's
control, for example by releasing a staging buffer a cycle after its last lookup, which the rate allows.

The same restructure was placed once at density 0.70 with the earlier outline (WNS -421.6 ps, TNS -92 ns). Not run
on this netlist: the clock tree, routing and sign-off.
