Pavlodar-PFS verification
=========================

The block is verified at its ports by one self-checking testbench, ``pfs_tb`` in ``tb/pfs_tb.sv``, which instantiates
``pfs`` once as ``dut`` with its default parameters. The testbench is written from the Pavlodar-PFS interface
document and does not look inside the design. Its inputs and expected results come from a transaction-level
reference model of the block, ``model/pfs_model.py``, through the vector generator ``model/gen_cases.py``.

Testbench
---------

The testbench drives ``clk`` with the period given by ``+period_ns`` (1.0 ns by default) and ``aclk`` at twice that
period, with every rising edge of ``aclk`` on a rising edge of ``clk``. Both resets are asserted from time zero for
twenty cycles, and every input is driven from time zero. Inputs are driven at the clock edge, and the script's own
signals (resets and AXI4-Lite) a quarter period after it.

Each run reads four files from ``tests/cases/``, named after the run's ``+test`` value:

===================  =================================================================================
File                 Contents
===================  =================================================================================
``NAME_ops.hex``     one operation a line, both beats (1,664 bits)
``NAME_keys.hex``    one page key a line, with the IOMMU's answer time and a status for each request
``NAME_expect.hex``  the model's outcome for each operation: replay mask, or notify word, or lost, and in
                     the ``entries`` run its place in the completion order
``NAME_script.hex``  the run's commands: sends, waits, releases, register accesses, resets, injections
===================  =================================================================================

The testbench has these parts:

==================  ================================================================================================
Part                Function
==================  ================================================================================================
fault source        sends the operations that the script queues, with the gaps of the run, holds valid and data
                    until the transfer, and drives random data while idle
replay sink         drives ``replay_out_ready`` (always, random, or random with stalls of 50 to 400 cycles), and
                    checks the beats and ``notify_data`` against the model
IOMMU               takes page requests with its own ready pattern, and answers each after the key's fixed time,
                    after a random time, or on the script's release; one answer a cycle, out of order
AXI4-Lite master    one access at a time, with the address and data channels offered apart when the script asks
return bus          random data on ``return_bus_in`` in every cycle
script              the run's commands in order, with a time limit on every wait
==================  ================================================================================================

The IOMMU answers a request with the status that the key file gives for that key and request number. Keys that are
answered at an arbitrary time have one status for every request, so the outcome of an operation does not depend on
whether its lanes joined a pending request or caused a new one. Where an outcome does depend on the order of
requests and answers, the keys are held and released by the script at points where that order is fixed.

Reference model
---------------

``model/pfs_model.py`` holds the operation buffer, the page table and the registers at transaction level. A faulted
lane joins a queued or requested slot on its key, or a slot that its own operation already refers to, and otherwise
takes a free slot whose request is not in flight. A slot is free when it is answered, no operation refers to it and
its request is not in flight, and a core reset alone keeps the in-flight bits. A dropped answer clears the bit of a
slot lost to a core reset only when it carries the VMID of the lost request. An operation is complete when all of
its slots are answered, and it is replayed with the replay mask or aborted with the notify word of its lowest
aborting lane. The model answers a key that is not held as soon as it is requested, which gives the same outcome as
any later answer because such a key has one status.

The model takes entries lowest first and picks ready operations round-robin by entry, as given in the interface
document under Entries and completion order. Its entry numbers and completion order are exact only where every
answer is released by the script after the block has gone quiet, which the ``entries`` run keeps to throughout. The
generator checks there that every operation takes the entry it was built for.

The generator builds every run through the model and stops with an error if a run would leave an operation open or
release a key that has no request outstanding. The files are regenerated with:

.. code-block:: sh

   python3 model/gen_cases.py

Checks in every run
-------------------

- Every operation is replayed or aborted exactly once, or is lost to a core reset where the model allows it.
- An operation completes in the first valid cycle of its beat 0, or with its notify word, and no two complete in
  one cycle. ``notify_valid`` is never high in the first valid cycle of a beat 0, nor in two consecutive cycles.
  In the ``entries`` run the completions must come in exactly the model's order, and elsewhere in any order. A
  replay takes its place in that order from its beat 0 and is named by its beat 1, so a notify word that comes
  between them is checked after it.
- Both replay beats follow each other with no other beat between them, and match the model bit for bit: lanes in the
  replay mask carry their address, other lanes read zero, and the active mask and beat 1 header are unchanged.
- Every notify word matches the model bit for bit.
- No operation completes before every one of its pages has been answered after the operation was taken. The check
  allows three cycles, because a lookup can still join a slot in the cycles after its answer arrives.
- Every page request carries the key of a faulted lane of an operation that was taken and has not completed, and
  ``CTRL.ENGINE``. No key has two requests outstanding, and no request uses a slot whose earlier request is still in
  flight.
- ``replay_out`` and ``page_req`` hold valid and data until the transfer, except during a core reset.
- From a core reset until ``ENABLE`` is set, ``fault_in_ready``, ``page_req_valid``, ``replay_out_valid`` and
  ``notify_valid`` are low. While ``ENABLE`` is cleared by software, no page request, first replay beat or notify word
  is started, and ``fault_in_ready`` is high only for the second beat of an operation.
- ``return_bus_out`` equals ``return_bus_in`` of two cycles before, in every cycle from the third.
- The AXI4-Lite address and data of a write are accepted in the same cycle, responses are held until taken, and the
  ready outputs are low during either reset.
- The last read of ``STATUS`` shows no entry and no slot in use, and ``REPLAYED``, ``ABORTED`` and ``IN_FLIGHT``
  match.

A run ends with ``BENCH PASS`` only when every check passed and every expected operation completed. Otherwise it
prints the first twelve errors and ``BENCH FAIL``. Every run has a cycle limit, and every wait in the script a time
limit, so a hang also ends in ``BENCH FAIL``.

Runs
----

Every run is started with ``+test=NAME +seed=N``, and ``+trace`` adds a line for each request, answer and completion.

===============================  ==========================================================  ==============================  ===========================
Run                              Checks                                                      Covers                          Figures
===============================  ==========================================================  ==============================  ===========================
``+test=workload +seed=1``       alternating order (B with 15 new pages in memories 0 to 7   check-point rate, alternating   ``checkpoint_cycles``,
                                 and page 0 in memories 8 to 15, A with page 0 in memories   page order, DR-1 (two new       ``lookup_lanes``
                                 0 to 7 and the pending pages of the B before it in          pages a cycle into one
                                 memories 8 to 15), 80 operations with every lane faulted    register file), DR-2
                                 at one operation per 32/L cycles; the same order with 16
                                 new pages in B, reported only; 360 random operations of at
                                 most 16 pages
``+test=burst +seed=2``          128 operations waiting on one page, replayed back to back   replay rate, DR-3, two          ``replay_cycles``
                                 at one every two cycles; sparse operations on memory 0,     operations that finish their
                                 memory 1, memories 0 and 1, and memories 15 and 0, sent     writes in consecutive cycles
                                 while a burst of 80 is replayed; four bursts of 60, each    (protocol models, finding 3),
                                 replayed while 44 pairs are offered back to back, an        replay under back-pressure on
                                 operation on two memories followed by one with no faulted   either beat
                                 lane or with only lane 0 or lane 16 faulted, with 0 to 3
                                 idle cycles before each pair; three bursts of 48 ready
                                 operations on one held page, taken with
                                 ``replay_out_ready`` random at 25, 50 and 75%
``+test=latency +seed=3``        response to first beat for twelve operations whose page is  response latency                ``response_latency_cycles``
                                 answered with nothing else in the block, 9 cycles in each,
                                 limit 10
``+test=backpressure +seed=4``   random ``page_req_ready``, random ``replay_out_ready``      DR-4, ``ENABLE`` under traffic
                                 with stalls of up to 400 cycles, answers after 1 to 150
                                 cycles out of order, operations of up to 32 pages, lanes
                                 faulted but not active, access types 0 to 7; ``ENABLE``
                                 cleared four times under traffic, with ``STATUS`` read in
                                 range
``+test=errors +seed=5``         invalid-request, failure and unknown statuses, with the     DR-8, new faults on an
                                 status and lane of the lowest aborting lane; one page       answered page still in use
                                 under two privileges and four access types, with six
                                 requests; a page answered with success and still used by
                                 an older operation, faulted again by two newer ones whose
                                 new request is answered with failure
``+test=stale +seed=6``          stale answers with and without traffic, a wrong VMID on an  stale and duplicate answers
                                 outstanding request, duplicate answers; ``DROPPED`` counts
                                 and clears
``+test=full +seed=7``           256 entries in use with 262 operations sent and             full buffer, full slot table
                                 ``fault_in_ready`` low; 40 pending pages in 20 operations,
                                 and a 32-page operation with a nearly full table, where
                                 lookup stalls and nothing is lost
``+test=joins +seed=8``          a join sent 0 to 29 cycles after the operation that took    DR-1 (join before and at the
                                 its slot, behind 0, 3 or 7 queued joins; 16 and 32 new      response read, slot reuse), an
                                 pages in one operation; slot and entry reuse; a reused      answer ahead of the first
                                 slot answered while its first waiter write is queued        waiter write of a reused slot,
                                 behind 31 joins, with the entry of its earlier waiter       a waiter counted against
                                 reused and waiting on another page; a join 0 to 29 cycles   another bit of its register
                                 after the operation that took its slot, on entries 23, 69,  file
                                 115, 161, 207 and 253 (bit 23 of each waiter register
                                 file), while every lower entry waits on one held page
``+test=core_reset +seed=9``     core reset alone in mid-traffic with four requests          DR-5, DR-6, DR-7 (enable
                                 outstanding and random ``replay_out_ready``, the same       sequence), CTRL write during a
                                 pages requested again, the old answers dropped and          core reset, a wrong-VMID
                                 counted, an ``IN_FLIGHT`` write with one byte strobe, the   answer to an orphaned slot
                                 freed slot number taken by a new page; a core reset         (protocol models, finding 1)
                                 between two beats with beat 1 held valid; both resets
                                 together, once quiet and once in mid-traffic with the old
                                 answers taken before ``ENABLE`` is set, clearing
                                 ``IN_FLIGHT``; a ``CTRL`` write offered during a reset and
                                 accepted only after it, then fault traffic; a ``CONFIG``
                                 read offered as the first reset starts, which must end
                                 with SLVERR if it is answered after the reset acts; a
                                 request lost to a core reset alone and answered with a
                                 wrong VMID, which is dropped and counted and leaves the
                                 ``IN_FLIGHT`` bit, then a new page, whose request must not
                                 use that slot, then the real answer, which is dropped and
                                 counted and clears the bit
``+test=axi_reset +seed=10``     two AXI resets alone in mid-traffic, during which requests  DR-7
                                 and replays continue with the engine number unchanged, and
                                 a ``CTRL`` read offered from the cycle ``aresetn`` rises,
                                 so that it stands in the first ``aclk`` cycle after each
                                 reset ends
``+test=registers +seed=11``     reset values of every register, SLVERR and zero data on     registers, ``ENABLE``
                                 unmapped addresses, strobes, address bits 1:0, read-only
                                 registers, write channels offered apart, a write and a
                                 read offered together, ``IN_FLIGHT`` and ``STATUS`` with
                                 work held, ``DROPPED`` cleared, ``ENABLE`` cleared with
                                 work held while answers are taken
``+test=entries +seed=12``       completion order against the model throughout; every entry  entry counters through every
                                 waiting on the same 32 pages, which are answered one at a   count, an entry taken beside a
                                 time, so that all 256 become ready at once; the buffer      waiting one, round-robin pick
                                 filled with operations on three memories each, waiting on   and its wrap, completion order
                                 one of 16 pages chosen by entry bits 3:0 and then 7:4, and  after an abort under
                                 for each of those bits the pages of the entries with the    back-pressure
                                 bit clear answered in turn and those entries taken again
                                 while the others wait; even and then odd entries made
                                 ready, so that each pick skips one entry; 84 pairs of
                                 entries made ready just after the entry between them was
                                 picked, the lower from 250 down in steps of three; 31
                                 single entries answered from the highest down, so that
                                 each pick wraps below the entry picked before; ``STATUS``
                                 with every entry and slot in use; twelve groups of 16
                                 operations on one held page, half of them also on a page
                                 answered with failure, all made ready in one cycle and
                                 taken with ``replay_out_ready`` random at 30, 50, 70 and
                                 85%
===============================  ==========================================================  ==============================  ===========================

DR-2, the exactly-once rule, is checked in every run.

The write skid of the replay buffer is not visible at the ports, so the case from finding 3 of the protocol models
in the ``burst`` run is reached by timing alone. While a burst is replayed, a replay read takes the memories every
second cycle. At L = 1 an operation with no faulted lane, or with lane 0 or lane 16 as its only faulted lane, has
one lookup and writes its header and row in one last write. Each such operation is offered right behind an operation
on two memories, and the pairs come back to back with 0 to 3 idle cycles and one or two lanes in each memory, so
that in many of them the wide operation's last write meets a read and the short one's last write follows it at once.
Both directed cases were run on copies of the RTL outside the repository:

=====================================================  ============================================================
Copy of the RTL                                        Result
=====================================================  ============================================================
counter on the ``write_accept`` term for two last      89 cycles in the ``burst`` run in which that term alone holds
writes, RTL otherwise unchanged                        a write (none in the run without the new pairs)
that term removed                                      the replay buffer's assertion on one last write a cycle fails
                                                       in ``burst``, ``workload``, ``backpressure``, ``stale`` and
                                                       ``axi_reset``
that term and the assertion removed                    ``burst`` fails with 19 operations left open, and the other
                                                       four runs with one each
any answer to a slot that is not requested clears its  ``core_reset`` fails at the ``IN_FLIGHT`` read after the
in-flight bit, whatever its VMID                       wrong-VMID answer, at the request that takes the orphaned
                                                       slot, and at ``DROPPED``, because the real answer is taken as
                                                       the new page's; every other run passes
=====================================================  ============================================================

With the vectors from before these cases were added, the last copy passes every run, and ``burst`` passes on the
second and third.

The groups at the end of the ``entries`` run make every operation of a group ready in one cycle, so that they are
picked back to back while ``replay_out_ready`` is random. An abort that follows a replay whose beat 1 is held by
back-pressure then leaves the next operation's read ready in the cycle after the abort. On a copy of the RTL in
which the read register may be emptied in that cycle (the notify stage term removed from ``transfer_sure``), the
``entries`` run fails and every other run passes:

.. code-block:: text

   ERROR cycle 34514: notify_valid in two consecutive cycles
   ERROR cycle 34708: notify_valid in the first valid cycle of another operation's beat 0
   ...
   run test=entries seed=12: 11 errors

Six of the errors are a notify word in the first valid cycle of the next beat 0 and five are two notify words in
consecutive cycles. No operation completed out of order, twice or not at all. With the vectors from before the
groups were added, every run passes on that copy.

Figures
-------

=============================  ==============================================================================================
Figure                         Measurement
=============================  ==============================================================================================
``checkpoint_cycles``          cycles between first beats taken, over the alternating operations after the first four,
                               rounded; the run fails above 32/L
``lookup_lanes``               ``CONFIG.LOOKUP_LANES`` as read in the run
``replay_cycles``              cycles between first replay beats over the burst of 128, rounded; the run fails above 2
``response_latency_cycles``    the largest count from the cycle with ``page_rsp_valid`` high to the cycle with beat 0
                               first valid, 9 in every sample; the run fails above the specification's limit of 10
=============================  ==============================================================================================

Run time
--------

The twelve runs take about 6 to 7 s together with Verilator 5.046 on one thread (7.1 s in the last sign-off run, on
a shared machine), between 1,150 and 36,600 cycles each, after a build of about 55 s with four threads. The
``entries`` run takes about 2 s of that. They pass from zero and all-ones initial states and at clock periods of
0.8 and 2.0 ns.

Known limits
------------

Which operation joins which request is not seen at the ports, so the testbench does not check slot numbers or the
number of requests, except in the directed parts of the ``errors`` and ``core_reset`` runs. The slot that a new page
takes is not specified, so the answer ahead of the first waiter write of a reused slot reaches its hazard only when
slots are allocated lowest first, and so does the new page after a wrong-VMID answer to an orphaned slot in the
``core_reset`` run, whose ``IN_FLIGHT`` read does not depend on it. The completion order against the model is
checked only in the ``entries`` run, because elsewhere answers arrive at random times and the model does not follow
the cycle in which an operation becomes ready. The rule of one completion a cycle is checked in every run. While
lookup stalls on a full slot table, the ``full`` run allows one operation more than the two staging buffers hold.
The interface allows two more, which the run does not reach at L = 1; at L = 2 it fails on that count. A read that the AXI4-Lite slave accepts just
before a core reset acts must end with SLVERR only when it is answered more than two cycles after the reset acted.
``DROPPED`` is read at most once between two writes to it. The scan ports are held at zero.

The following changes to the design cannot be seen at the ports, so no run catches them. The first three are the
survivors of the sign-off command's mutant draw, in which the runs catch 28 of 30 mutants over all modules and 19
of 20 in control logic.

- Taking every slot in the seen vector as usable, whatever its state (the page table's ``usable`` term), changes
  nothing. A seen slot holds a reference of the operation under lookup, so a slot that is seen and free never
  occurs.
- At L = 1 the waiter queue holds at most one write, and that write is always at the head. A search therefore
  never hits a place other than the head, and a wrong entry bit in the decrement marked for place 0 is never used.
- At L = 1, taking lane 7 as faulted whenever lane 23 completes the row of memory 7 (the extractor's
  ``select_partner``) leaves a stale lane instead of zeros in the low half of that row when lane 7 is not
  faulted. That half is masked by the replay and fault masks, so it gets no slot release, no status and no address
  in the replay beat, and the row is written whole before it is used again.
- Leaving an entry's open-page count as it is at allocation changes nothing, because an entry is freed only after
  its count has reached zero, and nothing adds to or takes from the count of a free entry.
- At L = 1, never ignoring the row of a slot whose whole waiter write is removed by the search changes nothing. The
  queue writes every waiter write within two cycles of its lookup, and the first answer to a newly taken slot
  reaches the search later than that.

Two other changes can be seen at the ports, but no run reaches a case that tells them apart. Landing a read in
flight only in an empty or surely emptied read register, and never in the cycle in which beat 1 is taken, turns
such a read into a second read of the same entry. That delays the next operation only when beat 1 is taken in the
cycle in which the read returns, after back-pressure on beat 1, and no run measures replay timing under
back-pressure. Changing one bit of the entry that the queue search marks for a decrement is caught only for the
entries whose searches the runs reach. At L = 1 a search finds a write only for a join in the few cycles around its
slot's answer, and a decrement given to a free entry is lost at its next allocation, so a wrong bit is seen only
when the entry that it names is in use. The ``joins`` run arranges that for bit 23 of each register file.

Reset and scan checks
---------------------

Two short scripts cover what neither the testbench nor the sign-off command checks. Each exits with 0 when its
check passes, 1 when it fails, and 2 when it cannot run (a missing tool, file or report line, a compile error, a
crash or a time-out). Their work files go to ``$(BUILD_DIR)/reset_xcheck`` and to ``scan_flush`` beside the
database, or to ``WORK_DIR`` when that is set.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``scripts/reset_xcheck`` simulates ``pfs`` in Icarus Verilog with four-state values, from the testbench
``tests/cases/reset_xcheck_tb.sv``. ``clk`` runs at 1.0 ns and ``aclk`` at 2.0 ns, with every rising edge of
``aclk`` on a rising edge of ``clk``. Every valid and ready input is held low, ``scan_en`` is low, and the data
inputs and ``scan_in`` take new known random values at every falling edge of ``clk``. The memories are not
initialised by the testbench, and their models in ``rtl/sim`` start with random contents. Holding the readies low
means that a valid register without its reset stays unknown instead of being cleared by a transfer.

=====================================================  ==========================
Step                                                   Cycles of ``clk``
=====================================================  ==========================
``rst_n`` and ``aresetn`` asserted from time zero      16
both released                                          200
``rst_n`` asserted alone                               7
released                                               200
``aresetn`` asserted alone                             8 (four of ``aclk``)
released                                               200
=====================================================  ==========================

The reset synchronisers take two edges of their own clock, so both resets have acted by cycle 6. From cycle 10
to the end, every falling edge of ``clk`` checks that none of these 34 outputs is X or Z: ``fault_in_ready``,
``replay_out_valid``, ``replay_out_last``, ``notify_valid``, ``page_req_valid``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid`` and the 24 bits of ``scan_out``.

Icarus 13 cannot elaborate the RTL's indexed multi-dimensional packed arrays, so in RTL mode the script first
elaborates the files listed in ``design.json`` with Yosys (``read_slang``, ``proc``) into one Verilog module, with
the memories and the clock gate as black boxes. That form is simulated with the memory models and with
``tests/cases/ICGx1_ASAP7_75t_R.sv``, a behavioural model of the clock gate that latches ``ENA`` or ``SE`` while
``CLK`` is low. Its multiplexers pass an unknown select on as X, which is slightly more pessimistic than the
source's ``if`` statements.

Given a netlist, the script simulates it with the platform's cell models instead. It writes run-time copies of
them into its work folder, renamed for each threshold voltage that the netlist uses. Flop and latch outputs get
10 ps in the copies, because with zero-delay models a flop whose clock passes more gates (a clock gate or a clock
tree) can sample its neighbour's new value in the same time step.

.. code-block:: sh

   make reset-xcheck
   make reset-xcheck NETLIST=build/pfs/1_synth.v
   scripts/reset_xcheck --root COPY     # design.json and rtl/ of a copy of the RTL

=============================================  =====================================================  ========
Input                                          Result                                                 Time
=============================================  =====================================================  ========
RTL                                            pass, 34 outputs known in 621 cycles                   10 s
synthesised netlist of the committed RTL       pass, 34 outputs known in 621 cycles                   30 s
copy of the RTL without the reset of           fail, ``s_axi_bvalid`` unknown in 620 of 621 cycles    12 s
``s_axi_bvalid``
=============================================  =====================================================  ========

No transfer is made, so an output that becomes unknown only after traffic, for instance from a memory read, is
not seen. Data outputs (``replay_out_data``, ``notify_data``, ``page_req_data``, ``s_axi_rdata``, the AXI
responses and ``return_bus_out``) are not checked. The resets are applied only while the block is idle. The
simulation has no delays, and only the ``LOOKUP_LANES`` of the Makefile is run. The placed and final netlists
have not been run through this check.

Scan flush
~~~~~~~~~~

``scripts/scan_flush`` reads a placed or final database in OpenROAD and compares the chain report
(``reports/scan_chains.txt`` beside the database) with the netlist. It then writes the netlist without tap, filler
and decap cells and shifts every chain in Icarus, with the same run-time copies of the platform's cell models
(whose clock gate model is used as it is) and the memory models of ``rtl/sim``. The testbench
``tests/cases/scan_flush_tb.sv`` holds ``scan_en`` high and both resets released, with every other input at zero,
and runs the clocks as in the reset check. Chains 0 to 22 shift once a ``clk`` cycle and chain 23 once an ``aclk``
cycle.

Each chain is fed 64 repetitions of ``1100``, then zeros with a single one at shift 257 + 3 × chain, so that a
chain that is one stage long or short, or that takes another chain's input, cannot match. Each chain shifts for
its length plus 336 cycles.

=============================  ====================================================================================
Check                          Condition for a pass
=============================  ====================================================================================
chain report                   a header and 24 lines, chains 0 to 23, ``inverting`` equal to the parity of the length
chain ends                     the first flop's ``SI`` is driven from its ``scan_in`` bit, and the last flop's ``QN``
                               reaches its ``scan_out`` bit, through buffers only
net names                      no net carries the name of a port bit without being that bit's net, because
                               ``write_verilog`` writes such a net as the port bit and joins the two
shift                          from shift n = length on, ``scan_out`` equals ``scan_in`` of shift n - length,
                               inverted when the length is odd, and is never X or Z
=============================  ====================================================================================

.. code-block:: sh

   make scan-flush                                   # $(BUILD_DIR)/3_place.odb
   make scan-flush SCAN_DATABASE=build/pfs/6_final.odb
   scripts/scan_flush DATABASE tests/cases/scan_flush_skip_flop.tcl

A damage script from ``tests/cases`` changes the database in memory after it is read, and the check must then
fail. In that mode the script exits with 0 when it fails as expected and with 1 when it passes.
``scan_flush_skip_flop.tcl`` takes the 300th flop of chain 7 out of the chain while the report keeps its length.

======================================================  ===================================================  ========
Database                                                Result                                               Time
======================================================  ===================================================  ========
placed database of the committed RTL                    fail: chains 1 to 23 pass (13,059 flops), chain 0    1.8 min
                                                        fails in 129 of 336 bits, and the net check reports
                                                        ``scan_out[0]``
the same, with ``scan_flush_skip_flop.tcl``             fail as expected: chain 7 in 207 of 336 bits, and    3.6 min
                                                        chain 0 as above
======================================================  ===================================================  ========

The second run shared the machine with another simulation. The placed database keeps a tie-low net named
``scan_out[0]``, which still feeds the constant bit 0 of ``s_axi_bresp`` and ``s_axi_rresp`` and some memory
inputs after the scan stitch has moved the port to chain 0. In the written netlist that net becomes the port bit,
so ``scan_out[0]`` has two drivers and chain 0 reads X wherever the chain shifts a one. With that net renamed in
memory, all 24 chains pass, and with the skipped flop as well only chain 7 fails. The placed database is checked,
and the final database has not been run.

The simulation has no delays, so it proves connection and order but not shift timing, which sign-off checks at
the corners. Capture is not simulated, and the order of flops inside a chain is compared with nothing but its
length and its two ends.
