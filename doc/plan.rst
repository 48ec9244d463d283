Pavlodar-PFS implementation plan
================================

Pavlodar-PFS is the page-fault replay sequencer of one shader engine of a shared-virtual-memory compute accelerator.
It is a flat ASAP7 block clocked at 1.0 GHz, with about 50,000 standard cells, 17 single-port 256x128 memories and six
32x46 register files. What is seen at its ports and registers is specified in the Pavlodar-PFS interface document.
This plan gives the units, their pipeline, clocking, floorplan and the sizes and margins derived from them.

Units
-----

Every unit is one module in ``rtl/``. Every register has a synchronous reset from its domain's reset synchroniser, or
none where it holds only data.

========================  ===========================================================================================
Module                    Function
========================  ===========================================================================================
``pfs``                   top level, unit wiring
``pfs_fault_intake``      fault-in handshake, two staging buffers, entry allocation, beat framing after reset
``pfs_page_extractor``    takes the lanes of L/2 memories a cycle (one lane at L = 1), presents them to the page
                          table, builds the lane rows and the header row, write stage and its skid
``pfs_page_table``        32 slots, lookup and allocation in one cycle, references, seen vector, response handling
``pfs_page_request``      round-robin request issue, response register, in-flight vector
``pfs_waiter_tracker``    six register files of waiter rows, the waiter write queue and its search, entry counters
``pfs_replay_buffer``     17 memories, read and write arbitration, write skid
``pfs_replay_engine``     entry states, ready pick, replay read, status select, replay beats, notify, release
``pfs_control_regs``      AXI4-Lite slave on ``aclk``, registers in the core domain
``pfs_return_bus``        two pipeline stages of the 576-bit return bus
``pfs_sram_256x128``      wrapper of ``fakeram_256x128``
``pfs_regfile_32x46``     wrapper of ``fakeregfile_32x46``, both ports on ``clk``
``pfs_clock_gate``        wrapper of ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
``pfs_reset_sync``        two-flop reset synchroniser, active-high synchronous reset out
========================  ===========================================================================================

Unit contract
-------------

The signal names are those of ``rtl/pfs.sv``. L is ``LOOKUP_LANES`` and ROWS is L/2, or 1 at L = 1. A pulse is high for
one cycle. "Registered" means driven straight from a flip-flop.

Intake
~~~~~~

``fault_in_ready`` is registered. A first beat is taken only into a free staging buffer and only when the next free
entry is known. The entry is reported in the next cycle from registers (``alloc_valid``, ``alloc_entry``), before the
operation's first lookup. The next free entry is the lowest set bit of ``free_entries`` in the cycle of the first beat,
other than the entry then taken. The search takes two cycles. The lowest free entry of each group of 16 is
registered, with the entry on offer left out, and the group is picked in the following cycle. When no entry is free,
the first one to become free is offered two cycles later. The beat after a first beat is its second beat and is
always taken. After a core reset, beats with ``fault_in_last`` set are taken and discarded until a first beat arrives.
``ENABLE`` gates only first beats.

Both staging buffers are presented to the extractor (``buffer_lanes``, ``buffer_faulted``), and ``buffer_loaded``
pulses in the cycle after a first beat is taken into a buffer. The oldest buffer that holds both beats drives
``op_valid`` and the header fields ``op_*``. The extractor pulses ``op_done`` in the cycle in which it takes the
operation's last lanes, and the other buffer, if full, is presented from the next cycle. The finished buffer is
released from registers in the cycle after ``op_done``, so it is free from the second cycle after ``op_done``. The
release keeps ``op_done`` off the buffer state, at the cost of one cycle of turnaround: a run of operations with two
faulted lanes each is taken at 2.5 cycles an operation instead of 2, while the contract's rates, which assume all 32
lanes faulted, are unchanged. The staging buffers are loaded through clock gates, one for each buffer, beat and
memory slice, which the registered ``arm_first`` and ``arm_second`` terms enable without ``fault_in_valid``. An armed
buffer half holds nothing that is used later, so what it loads in a cycle without a beat is never read, and no
input port reaches a clock-gate enable. With ``fault_in_valid`` in the enables, 61 of the 68 gates missed setup at
SS by up to 83 ps in run 015's sign-off, for the reason given under the replay engine below.

Extractor
~~~~~~~~~

The extractor has a select stage, a key stage and a lookup stage. For each staging buffer it keeps in registers the
next ROWS memories that hold a faulted lane (at L = 1 the next faulted lane), in memory order. They are found from the
buffer's header in the cycle of ``buffer_loaded`` and from its remaining lanes at each take. A one-hot copy of the
present buffer's pick, over the positions of both buffers, drives the lane multiplexer into the key stage. A lane is
faulted when its active and faulted bits are both set. The lookup stage drives ``lookup_valid``, ``lookup_key``,
``lookup_entry`` and ``lookup_first`` (high in the first lookup cycle of an operation). An operation with no faulted
lane takes one lookup cycle with no lane valid, which writes only its header.

The key stage holds the lanes for one cycle, so that the page table can compare their keys with every slot before they
are looked up. The select stage loads it (``take``) when it is empty or moves on, and it moves on to the lookup stage
when the lookup stage is empty or its own lookup can fire but for the stall (``waiter_ready`` high and the write skid
empty), and never while a retry is held. ``take``, the move and ``op_done`` come from registers alone. A stage lookup
that stalls in the cycle of a move is copied into the retry registers, which drive the lookup outputs from the next
cycle (``lookup_retry`` high) until that lookup fires, while the stage holds the lanes moved behind it. Every lookup
therefore comes in the same cycle as it would behind stages that wait for the stall, and the select stage and
``op_done`` can come one cycle earlier. The stall reaches the fire and a few flip-flops beside the page table, and
never the select stage or the intake.

``lookup_fire`` is high when the lookup stage or the retry registers are loaded, ``lookup_stall`` is low,
``waiter_ready`` is high and the write skid is empty. On fire the completed lane rows (lane addresses with the slots
from ``lookup_slot``), the header row in the operation's first cycle, the entry, and ``write_last`` in its last cycle
go to the write stage, or to the skid when the write stage holds a write that is not accepted. The skid moves into the
write stage when that write is accepted, so one lookup can go ahead while the replay buffer holds off a write. The
select stage moves from one operation's last memory to the next operation's first memory without an idle cycle. The
extractor also drives ``write_overlap``, which is high when the write stage is valid and the write that it would load
next (from the skid if that is full, otherwise from the lookup) has a row or header for a memory of the present
write, or carries ``write_last`` as the present write does.

A lane row for memory k holds lane k (address in bits 47:0, slot in 52:48) and lane k+16 (address in 100:53, slot
in 105:101), and zeros above. The slot of a lane that is not faulted is written as zero. The header row holds the
active mask (31:0), the faulted lanes (63:32), tag (79:64), VMID (87:80), access (90:88), privilege (91) and
descriptor (127:92). A memory with no faulted lane is not written.

Page table
~~~~~~~~~~

A slot is free, queued, requested or answered, and holds a key and two banks, each with a 3-bit status and a
reference count. The slot's present use keeps its status and references in the bank named by the slot's bank bit, and
the other bank can still hold an earlier answered use whose operations wait for replay. The lookup is
combinational on the lookup stage, apart from the key compare at L = 1. Its outcome is registered in every cycle
together with ``lookup_fire``, and is committed in the next cycle only if the fire was high. It is held as the
free-slot ranks, the count of lanes that take a new slot, the slots joined and ``lookup_first``, and the slots taken
are formed from these after the register, so that the lanes that take a new slot drive a few flip-flops rather than a
gate in every slot. Slot states and the seen vector are read through that register, so the next lookup already sees a
slot taken by this one. The reference counts take the gain at the same edge as the held slot states.

- Lane j matches slot s when s is not free, the keys are equal, and s is not answered or is in the operation's seen
  vector. The seen vector is cleared for a lookup with ``lookup_first`` high.
- At L = 1 the compare is registered a cycle ahead. When the key stage moves (``lookup_move``), the match of every
  slot with its key (``lookup_next_key``) is registered. A slot whose key the lookup writes in that cycle takes
  instead the compare of ``lookup_next_key`` with the lookup's own key, which is then the stage's. In a cycle without
  a move such a slot matches the stage if the lookup is the stage's own, or if ``lookup_retry_key`` equals
  ``lookup_stage_key``. The registered match is masked while ``lookup_retry`` is high. A retried lane stalled for want
  of a free slot and no lookup has been committed since, so it cannot match a usable slot. At L = 2 and 4 the compare
  reads ``lookup_key`` in the lookup cycle.
- A lane whose key equals that of an earlier valid lane of the same cycle takes that lane's slot and adds nothing.
- Any other unmatched lane takes the lowest slot that is free with its in-flight bit clear, or that retires in this
  cycle, the next such lane the next one, and so on. If there are too few, ``lookup_stall`` is high and nothing is
  committed.
- An answered slot retires when its present use has references, its other bank has none, the slot is not in the
  held seen vector and the last lookup did not use it. The terms are all registers, so that the late fire stays off
  the free-slot ranks, and they cover the seen vector and the gain of a lookup being committed. The seen vector is
  cleared as the operation's last lookup is committed (``lookup_last``), and in that cycle the held vector counts as
  empty, so the next operation's first lookup can take the slots of the one before. The bank bit then flips and the slot is free from the next cycle, or taken
  in this one. The use keeps its status and references in the bank it leaves.
- Each lane's slot goes to the operation buffer with the slot's bank (``lookup_bank``), which is the bank after the
  flip for a slot taken in the cycle it retires.
- Each slot used by the cycle that is not yet in the seen vector gains one reference and is added to the seen vector.
  If it is queued, requested or newly taken, one waiter write is offered on ``waiter_push_valid``, marked whole for a
  newly taken slot, and is pushed when ``lookup_fire`` is high. Pushes are in lane order.

The request unit names a slot in ``request_pick`` in the cycle after it loaded the slot's request, and the slot
moves from queued to requested then. A registered response (stage 0) is accepted in
stage 1 when the slot's in-flight bit is set, the slot is requested, and the VMID equals the slot's. Every slot makes
these checks itself and the results are combined, so the response slot selects no more than one bit. The slot is then
answered with the response status, and ``waiter_read_valid`` and ``waiter_read_slot`` are registered for stage 2. A
response that is not accepted is registered as ``response_dropped`` beside the compare, and ``DROPPED`` counts from
that register. ``in_flight_clear_valid`` is high in stage 1 for a
response whose slot's in-flight bit is set and whose VMID equals the slot's, which covers an accepted response and
the answer to a request orphaned by a core reset alone. Slot keys have no reset, so an orphan keeps its VMID. ``release_slots`` takes one
reference from each slot named, in the bank that ``release_bank`` names. An answered slot with no reference in its
present bank becomes free in the next cycle. ``STATUS`` counts slot uses: the slots that are not free, and the other
banks that hold references.

Request unit
~~~~~~~~~~~~

``page_req_valid`` and ``page_req_data`` are registered. The unit keeps its own copy of the queued slots in
round-robin order from a pointer just past the slot loaded last: the next pick, the slot after it (the second), and
the rest. These are registered with the pick's request word in two versions, one for a cycle in which the output is
loaded and one for a cycle in which it is not. The output handshake is registered in four copies, each selecting
its own group of fields, and chooses the version in the next cycle. ``page_req_ready`` therefore reaches only these
copies, ``page_req_valid``, the in-flight bits and a 2:1 select in front of each ``page_req_data`` flip-flop.

The queued slots are those held queued (``queued_held``) and not yet named in ``request_pick``, and the slot taken
by the last lookup (``queued_fresh``) while ``queued_fresh_valid`` is set. That flag is the request unit's own copy
of the fire, set when the lookup fired and took a slot. At L = 1 the slot's key comes registered with it on
``queued_fresh_key``. The next pick is the pick, the second or the fresh slot. The fresh slot goes first when it
lies between the pointer and the pick, or, after a load, between the pick and the second. Only when the second is
loaded does the unit search the rest, from the slot after the second, for the next second, and each version makes
that search from its own registers in two levels over groups of eight slots. At L = 2 and 4 the first fresh slot is
found by a search from each pointer.

When the output is empty or its request is taken this cycle, a pick is held and ``ENABLE`` is set, the unit loads
the output from the pick's word. In the next cycle it names the slot in the one-hot ``request_pick``, decoded from
the slot field of ``page_req_data``, which moves it to requested. A slot queued in one cycle can be loaded from the
next cycle on. The in-flight bit of a slot is set when its request is taken and cleared by
``in_flight_clear_valid``, by the ``IN_FLIGHT`` register, or by both resets together. A core reset alone keeps it.
``page_rsp_*`` is registered (stage 0) into ``response_*``. The response fields load in every cycle and are used only
with ``response_valid``.

Waiter tracker
~~~~~~~~~~~~~~

Entry e has its waiter bits in register file e/46 at bit e mod 46. The row of a file is the slot. A lookup's waiter
writes are registered in every cycle, valid only if ``lookup_fire`` was high, and enter the queue in the next cycle.
The queue is a ring of 64(L-1)/L^2 + L places, at least two, in push order. ``waiter_ready`` is registered, so it
cannot see the current lookup and counts it as L writes. It is high when the queue can then take L more in the next
cycle after that cycle's oldest place leaves, and at L = 1 it is always high. The oldest place leaves every cycle: it
is written if valid, and it is dropped when the search below removes it. A whole write writes the slot's row in all
six files with one bit set, and any other write sets one bit under the write mask.

In stage 2 the row of ``waiter_read_slot`` is read from all six files, and every queued or incoming write to that slot
is removed and its entry marked for a decrement. A removed incoming write does not enter the queue. If a removed
write was whole, the memory's row is ignored. In stage 3 each entry marked by the row or by the search loses one from
its open-page count. The count of an entry rises by the number of its incoming writes and is cleared at allocation.
``count_zero`` is registered or taken straight from the counters. No row is ever read and written in the same cycle,
so the register files' behaviour in that case does not matter.

Replay buffer
~~~~~~~~~~~~~

A replay read uses all 17 memories in the cycle of ``read_valid``, and ``read_data`` is the memories' output in the
next cycle. In a cycle without a read, each memory is written from the skid if it holds a row for it, else from the
write stage. In a cycle with a read, the write stage is accepted into the skid, which is empty then because reads are
at least two cycles apart. In that cycle ``write_overlap`` is registered, and ``write_accept`` is its inverse in the
next cycle, so that the write then in the write stage waits one cycle when it has a row or header for a memory that
the skid holds, or when both carry ``write_last``. No compare across the memory row reaches the memory enables or the
extractor in the cycle of the write. ``written_valid`` pulses, with the entry, once the write that carries
``write_last`` is in the memory.

Replay engine
~~~~~~~~~~~~~

An entry is free, extracting (from allocation), waiting (from ``written_valid``) or replaying (from its pick). The
ready vector, waiting with ``count_zero`` set, is registered. A round-robin pick over it loads the pick register. In
the next cycle the picked entry moves to replaying and is left out of the ready vector, and the mask of the entries
above the last pick is loaded from the pick register. The next pick comes two cycles later at the earliest, so it
never sees the entry or the mask a cycle early. The count of entries in use takes an allocation one cycle after
``alloc_valid``.

A read is issued when an operation is in the pick register or waits to be read again, no read is in flight, and the
read register is empty or may be emptied in this or the next cycle. In the cycle after the read, the read register
loads ``read_data``, and the status of each lane's slot is selected from the memory output into it, but only if the
register is empty or emptied in that cycle. Otherwise the entry is read again. The read and load conditions are
registered a cycle ahead.

The read register is emptied when ``ENABLE`` is set and the beat register is empty or holds a second beat taken in
this cycle, but never in the cycle after an abort, so that the notify word keeps its place ahead of the next
operation's beat 0. The replay and abort masks are formed in that cycle from the registered lane statuses. An operation with
an empty abort mask loads beat 0 into the beat register and beat 1 into the hold register, and beat 1 moves to the
beat register when beat 0 is taken. The beat register loads whenever it is empty or its beat is taken, and the hold
register whenever the read register is full and beat 0 is not showing. An aborted operation loads the notify stage
instead, and the notify word is registered one cycle later. In the cycle after the read register is emptied,
``release_slots`` names every slot of the operation's faulted lanes, with the bank from their rows in
``release_bank``, and the entry is free from the cycle after that. Every lane of one operation on a slot names the
same bank, because a slot in the seen vector never retires.
The hold register is loaded through a clock gate for each memory slice, which the registered term
``read_full & ~beat_from_hold`` enables. The read and beat registers run on the free clock, and each of their
flip-flops selects between its new value and its own output by an and-or, so that no clock gate is inferred from
the select. The beat register's select, ``beat_from_hold``, is one register, because synthesis merges copies that
share their input.

``replay_out_ready`` decides in the same cycle whether the beat register takes its next beat and whether a row
returning from the memories lands in the read register. No input port may reach a clock-gate enable, and the two
ways to meet that were weighed as follows.

- The port's input delay of 450 ps at the mean clock arrival leaves about 520 ps, less setup, to a register that
  is clocked at the mean. A clock gate is clocked a gated subtree ahead of its registers, about 310 ps at SS in
  run 015, which left 136 ps for the 361 ps path from the pin to the read slices' gates. In run 015's sign-off the
  port's paths failed by up to 317 ps at SS. The gated registers were also the port registers furthest from the mean
  arrival (118 ps, against 50).
- A two-beat skid at the north pins, with a registered ready toward the engine, would need two 832-bit registers
  (1,664 flip-flops and their selects) and one more cycle from response to first beat, which would then be 10
  cycles, the limit itself.
- Selects at the registers need one and-or for each of the 1,920 bits of the read register (16 slices of 112 bits
  and the 128-bit header) and the 832 bits of the beat register, 2,752 in all, and a fanout tree from the port. At
  a fanout of 16 that tree has three levels, and its longest run is the 180 um from the north pins to the memory
  row, estimated at about 150 ps at SS, which keeps the path well inside the 520 ps. Rate and latency stay at 2 and
  9 cycles.

The selects were chosen. They add about 4,400 cells (82,647 synthesised in run 016 against 78,276 in run 015) and
raise the
starting utilization in the outline fixed at freeze, which the floorplan check reports with this reason. The read
and beat registers are then ordinary registers on the main tree, so the port registers of ``replay_out_ready`` and
``replay_out_data`` arrive with the rest.

Control registers
~~~~~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``aclk``. A register access crosses to the core domain by a toggle that the core domain
compares with its own copy, which is safe because the clocks are synchronous and each ``aclk`` cycle is two ``clk``
cycles. Read data is captured on ``aclk`` from core-domain registers. The slave holds its ready outputs low during
either reset, and ends an accepted access with SLVERR if the core reset is asserted before it completes.

The replayed and aborted events are registered beside the counters, the aborted event in two stages, and the
dropped event in the page table. Each counter is loaded through its own clock gate, which its event and the counter
clear enable, and for ``DROPPED`` also the clearing write. A counter counts in two 16-bit halves, and the carry into
the upper half is a register that is set while the lower half is all ones. The counters are cleared from a local
copy of the core reset one cycle late, which nothing can read because the slave answers SLVERR during the reset.

Pipeline from response to replay
--------------------------------

=====  ==============================================
Stage  Action
=====  ==============================================
0      ``page_rsp_*`` registered
1      response accepted, slot answered
2      waiter row read, queue searched
3      entry counters decremented
4      ready vector registered
5      ready pick registered
6      replay read issued
7      read register and lane statuses loaded
8      masks formed, beat register loaded
9      beat 0 valid on ``replay_out``
=====  ==============================================

Stage 8 loads the beat register at the end of the cycle, so beat 0 is valid in the ninth cycle after the response,
against the specification's limit of ten.

Sizes and margins
-----------------

==================================  ===================================================================
Quantity                            Derivation
==================================  ===================================================================
memory area                         17 x 16.72 x 84.0 + 6 x 6.08 x 16.8 = 24,490 um2
registers                           staging 2 x 1,664, read register 2,176, beat and hold registers
                                    1,664, return bus 1,152, page table about 1,900, entry counters
                                    1,536, entry states 768, queue, vectors and control about 1,500,
                                    in all about 14,000 flip-flops; synthesis gave 13,651 at RTL
                                    freeze, 15,187 after the timing restructure
                                    and 15,635 with the key stage and retry registers, 16,029 with the
                                    registered request word and pick versions
standard-cell area                  about 14,000 x 0.36 um2 for scan flip-flops plus about 36,000
                                    gates at 0.08 um2, about 8,000 um2 (estimate before synthesis)
core at 54% utilization             (24,490 + 8,000) / 0.54 = 60,200 um2, 347 x 173 um at 2:1
logic band above the memory row     173 - 84 = 89 um
north pins                          fault in 835, replay out 835, notify 65: 1,735 on 347 um, a pitch
                                    of 0.2 um, on M5
south pins                          page request 58, page response 17, AXI4-Lite 106, scan 49, clocks
                                    and resets 4: 234
west and east pins                  576 each, every second M4 track over 55 um at mid-height
==================================  ===================================================================

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``9d0a57a``, whose RTL and flow run 007 takes through every stage to GDS and sign-off.
Its netlist has 9,441 um2 of synthesised cells beside 24,489 um2 of memories, so 54% utilization at 2:1 gives a core
of 354.510 x 177.390 um in whole sites and rows, and a die of 358.830 x 181.710 um with the 2.16 um margin. The
outline is fixed at that size from then on (``core_size`` in ``flow/pfs/setup.tcl``). A later RTL change needs a
reason from a report, a review finding or a failing test, and is recorded in runs/.

Rates
-----

The extractor takes the lanes of L/2 memories a cycle, so an operation with all 32 lanes faulted takes 32/L cycles,
which is the check-point rate.

The rate also needs a free slot for each new page. An operation with 32/L new pages takes 32/L slots, and at L = 1
that is every slot. With the IOMMU answering in the cycle after each request, a slot is answered about four cycles
after the lookup that took it, and the operation is replayed and releases its references about 14 cycles after its
last lookup. If slots were free only after that release, the next operation's first new page would wait for it, and
at L = 1 an operation of 32 new pages would take about 46 cycles. The second bank frees the slot earlier. Once the
operation in lookup is the next one, an answered slot of the one before leaves its references in the other bank and
is taken at once. The other bank is empty by then, since its use belongs to the operation two before, replayed about
14 cycles into the lookup of the one before. So at L = 1 each new page of an operation takes an answered slot of the
operation before in the cycle of its lookup, and every L keeps 32/L cycles an operation up to 32/L new pages. A cycle pushes at most L waiter writes and one leaves the queue a cycle. An operation
can have at most 32/L new or pending pages within the rate, and two operations back to back can bunch up to
2 x 32/L pushes into 32/L cycles, which leaves a backlog of up to 32(2L-1)/L^2 - 32/L = 32(L-1)/L^2 for each
operation, or 64(L-1)/L^2 places for the pair. ``waiter_ready`` is registered and counts the lookup under way as L
writes, so the queue has L places more, 64(L-1)/L^2 + L in all (18 at L = 2, and the minimum of two at L = 1). The
stall rule counts the place that leaves in each cycle, so a full operation pair never stalls.

Replay takes two beats an operation. Reads are at least two cycles apart, and the read register is emptied in the
cycle that loads the beat register, so a read every two cycles keeps the port busy.

Latency and timing budget
-------------------------

The response reaches the first replay beat in nine cycles (stage table above), which leaves one of the ten cycles
that the specification allows. The paths that set the clock are these.

=========================================  =====================================================================
Path                                       Plan
=========================================  =====================================================================
lane key to slot compare and allocation    one cycle from the lookup stage flip-flops to the page table, L lanes
                                           compared with 32 slots and with each other, then a priority pick of
                                           free slots. At L = 1 the compare with the slots is registered from the
                                           key stage, and the lookup cycle starts from the registered match
waiter row to 256 counters                 the row is read in stage 2 and decrements in stage 3, and the ready
                                           vector is registered from the counters in stage 4
memory output to read register             per-lane slot decode and 32-way status select beside the 2,176-bit
                                           load
read register to beat register             masks from the registered lane statuses and the 832-bit beat load in
                                           one cycle
``replay_out_ready`` to register selects   450 ps input delay, then a fanout tree to the and-or selects of
                                           the 1,920 read-register and 832 beat-register flip-flops and a
                                           few control flip-flops
return bus across 347 um                   two stages at the west and east ends, repeaters in the band
=========================================  =====================================================================

Clocking and resets
-------------------

``clk`` drives all but the AXI4-Lite slave, which is on ``aclk``. The two clocks come from the chip's clock
controller with aligned rising edges, so every path between them is timed as a synchronous path and no synchroniser
is needed between them. Each domain has a two-flop reset synchroniser. Reset assertion and release are both
synchronous, because no ASAP7 scan flip-flop has an asynchronous reset. The in-flight vector is reset only when both
synchronised resets are high.

Memory clocks hang on the register tree after it is built and arrive ahead of the registers that write them, to save
hold buffers on some 3,000 memory inputs.

Scan
----

Every flip-flop becomes an ``SDFHx1`` after floorplanning. The chains are stitched by location after placement: 23
chains on ``clk`` and one on ``aclk``, each under 800 flip-flops. ``SDFHx1`` has only an inverted output, so each
chain inverts at every stage. No chain ends on a reset synchroniser's first stage. Clock gates take ``scan_en`` on
their test enable.

Floorplan
---------

The core is sized from the synthesised cell area and the memories at 54% utilization, at 2:1 with the long edge
north. The flow derives it at every synthesis; for the RTL at L = 1 it is 354.5 x 177.4 um inside a die of
358.8 x 181.7 um (run 003).

The 17 memories stand in one row on the south edge, lanes 0 to 7, the header memory, then lanes 8 to 15, west to
east. Each pair of lane memories is mirrored so that their pin edges face a 5 um channel, and pairs stand back to
back. The gaps in the row narrower than 14 um have neither rows nor cells, since a row there would get no tap. The
20 um channel east of the header memory keeps its rows and carries the south pins, the clock entry and the reset
logic up into the band. The six register files stand in one row on the bottom of the logic band, ending above the
header memory's pin edge so that the central channel's mouth stays open; like the memories, each pair faces a
shared 5 um pin channel and pairs stand back to back. They block M1 to M4, so the row is kept low: two stacks of
three across the middle of the band pushed about a thousand east-west routes around them and left all the global
routing overflow in a 16 um column over the stacks (run 009).

=====================  ==================================================================================
Pins                   Placement
=====================  ==================================================================================
north                  bit group k of ``fault_in_data`` and ``replay_out_data`` above lane memory k; header
                       bits, handshakes and notify above the header memory and the central channel
south                  page request and response, AXI4-Lite, scan, clocks and resets across the central
                       channel
west, east             ``return_bus_in`` and ``return_bus_out`` at mid-height
=====================  ==================================================================================

The two return-bus stages are placed beside their own pins after global placement, the first at the west edge and
the second at the east edge, so that the run across the block is one register-to-register path. The dense pin
groups have half-density keep-outs in front of them during global placement.

Power grid
----------

Rails on M1 and M2 follow the rows, and vertical M9 straps carry the current from the bumps. Horizontal M8 straps
spread it east to west over the whole die: narrow straps between the rails in the logic band, and wider stripes over
the memories and register files, which have no rails. No supply wire lies on M3 to M7. The M4 supply pins of the
memories and register files reach the M8 stripe above them through via stacks alone. ``flow/pfs/pdn.tcl`` builds the
grid with the grid generator and then joins the macros' M8 stripes across the gaps between the macros, which the
generator leaves open.

=============================  ======  ==========  ===========  ====================================================
Shapes                         Layer   Width (um)  Pitch a net  Position
=============================  ======  ==========  ===========  ====================================================
rails                          M1, M2  0.018       0.54         on the row boundaries
straps                         M9      2.0         6.0          VSS first, centred 1.5 um from the core edge, VDD
                                                                1.0 um east of each VSS strap
core straps                    M8      0.14        0.54         one in every gap between two rails, centred
                                                                between them
memory stripes                 M8      0.288       0.768        over every M4 supply pin of the same net, joined
                                                                across the pair channels and back gaps
register-file stripes          M8      0.48        1.536        over every M4 supply pin of the same net, joined
                                                                along the row
edge stripes                   M8      0.192,      one a macro  over the lowest VSS pin of a memory (0.192) or a
                                       0.288                    register file (0.288), which lies on the macro edge
memory stacks                  M4-M8   0.032       1.536        along each pin on the M7 tracks, VDD and VSS
                                                                0.768 um apart
register-file stacks           M4-M8   0.032       0.256        along each pin on the M7 tracks, VDD and VSS
                                                                0.128 um apart
=============================  ======  ==========  ===========  ====================================================

Each rail reaches every M9 strap of its net through a via stack two cuts wide. The core M8 straps lie between the
rails, 0.045 um clear of the stacks' 0.04 um M8 pads, so no rail is covered by a strap of the other net and every
rail keeps its stacks. Over a macro, each stack has one cut on each of V4, V5 and V6 and two to four V7 cuts up to the
M8 stripe above the pin, and its M7 pad is 0.032 um wide, as wide as a V6 cut, which the rule deck asks for
(V6.M7.AUX.2). Asked for stacks straight from M4 to M8, where pin and stripe run parallel, the grid generator leaves
many pins unconnected, so the script gives it M7 stripes on these tracks and removes them once the stacks are in
place. The V6 and V7 pads of a stack overlap on M7 under the
M8 stripe, and a V7 via with no stack beneath it is removed with the stripes. Every M8 shape meets every M9 strap of
its net that it crosses with a full via array. The via rule of V5 allows one cut, so no stack has more than one V5
cut. All arrays stand at a cut pitch of 0.114 um. In the pin channels between facing register files, which have no
rows, the core straps give way to the files' stripes, and at both ends of that row the core straps run on to meet
the stripes of their own net, because the 40 nm gap that the grid generator leaves there breaks the deck's M8
spacing rule (M8.S.3).

Bumps
~~~~~

The block is fed by micro-bumps 16 um wide on a 40 um grid centred on the die, 9 columns at x = 19.415 + 40c um and
5 rows at y = 10.855 + 40r um (c counted from the west, r from the south). The supplies alternate along every row
and every column. A bump carries VDD where r + c is odd and VSS where it is even, so VDD has 22 bumps and VSS 23. The
sign-off drop analysis feeds each supply at one point on every M9 strap of that supply under each of its bumps, 59
points for VDD and 61 for VSS (``make power-sources``).

===========  =====  =====  =====  =====  =====  =====  =====  =====  =====
x (um)       19.4   59.4   99.4   139.4  179.4  219.4  259.4  299.4  339.4
===========  =====  =====  =====  =====  =====  =====  =====  =====  =====
y = 170.9    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS
y = 130.9    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD
y = 90.9     VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS
y = 50.9     VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD
y = 10.9     VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS
===========  =====  =====  =====  =====  =====  =====  =====  =====  =====

Drop budget
~~~~~~~~~~~

The grid is sized at the power that the sign-off command uses for the drop, 220.0 mW in run 015, which is 314 mA a
supply at 0.7 V. The command adds the specification's 5 mW and 1 mW to each macro's own Liberty power at the
workload. With the specification's figures alone the block would draw 133 mW. The limit is 3% of 0.7 V, 21 mV a
supply.

================  ========  ========  ===============================================================
Load              Each      Total     Source
================  ========  ========  ===============================================================
17 memories       8.15 mW   138.6 mW  3.15 mW from Liberty at the workload and the specification's 5 mW
6 register files  6.55 mW   39.3 mW   5.55 mW from Liberty at the workload and the specification's 1 mW
standard cells              42.2 mW   workload on run 015's final netlist with its parasitics
total                       220.0 mW  314 mA a supply
================  ========  ========  ===============================================================

The six register files draw 56 mA a supply in a row 52 um long, and that row sets the drop. The resistances are the
sign-off command's (run 015 report): 0.401 ohm a square on M7, M8 and M9, 0.487 on M4, 0.832 on M2 and 1.268 on M1,
and per cut 17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8.

The M8 and M9 mesh acts as one sheet for each supply. North to south, the M9 straps give 0.401 x 6.0 / 2.0 =
1.20 ohm a square (1.60 with the 1.6 um straps of run 015). East to west, the M8 straps give 0.401 x 0.54 / 0.14 =
1.55 ohm a square in the logic band, 1.07 over the memories and 1.28 over the register files. In run 015 the band had
32.5 ohm a square and the macros no M8 at all, so a memory or register file without a bump over its own straps was
fed from the north alone. For a uniform load, the sheet of sqrt(1.55 x 1.20) = 1.36 ohm a square drops
I R / 2 pi x (ln(b / a) - 1/2) around a bump of I = 14.3 mA, with b = 30.7 um the radius of the area that a bump
serves and a = 6 um the spread of the three straps under it, which gives 3.5 mV. Whole rows of bumps leave a strip
40 um wide on either side of a row, which drops R J L^2 / 2 = 1.36 x 4.8 uA/um2 x (40 um)^2 / 2 = 5.3 mV. The rest
of the mesh drop comes from the register-file row, whose 56 mA must spread from 52 um of row to the nearest bumps of
each supply. A network model of the mesh (the straps as lines, each instance's load at its place in run 015's final
database) gives these figures, which are estimates:

============  ========================  ========================  ======================
Mesh drop     run 015 grid, rows        this grid, rows           this grid, alternating
============  ========================  ========================  ======================
VDD           200 mV (memory 7)         12.1 mV (register files)  14.8 mV (register files)
VSS           112 mV (memories 1, 2)    21.5 mV (register files)  17.6 mV (register files)
============  ========================  ========================  ======================

M8 and M9 are at the most metal that the rails, the macro pins and the rule deck allow: M9 at its widest of 2.0 um
with the 1.0 um spacing that this width needs, and an M8 strap in every gap between rails. With whole rows, the VSS
bumps nearest to the register files stand 34 to 40 um north and south of them. The model then gives 21.5 mV for the
mesh alone, and the solver 2.87% in all (table below), which is closer to the limit than the analysis's own error
of 0.4 points on run 015. Rows are therefore not shown to meet 3% on any grid that fits M8 and M9, and the
supplies alternate along the rows as well. That puts a bump of each supply at one end of the register-file row (VDD
at x = 139.4 um, VSS at 179.4 um) and two more 40 um north and south of the row.

The parts below the mesh add to it at the worst place:

=====================================  ============  =========  =====================================================
Part                                   run 015 grid  this grid  Derivation
=====================================  ============  =========  =====================================================
stacks into a register-file pin        25 mV         1.3 mV     0.85 mA a pin; one two-cut stack of 29 ohm before,
                                                                22 stacks of 34 ohm now
M8 stripe from a register-file pin     none          1.1 mV     up to 3 um of 0.48 um stripe to the M9 strap
stacks into a memory pin               1.2 mV        0.3 mV     0.106 mA a pin; 2.6 stacks of 29 ohm before, 11 of
                                                                35 ohm now
M4 memory pin between feeds            0.4 mV        0.0 mV     feeds 6.4 um apart before, 1.5 um now
rail stack, M2 to M9                   0.3 mV        0.3 mV     46 ohm, 6.2 uA at the mean logic density of
                                                                1.9 uA/um2; 1.4 mV at five times the mean
rail between two stacks                0.1 mV        0.1 mV     M1 and M2 in parallel, 27.9 ohm/um over 6 um
=====================================  ============  =========  =====================================================

At a register file the budget is therefore 17.6 + 1.3 + 1.1 = 20.0 mV on VSS and 17.2 mV on VDD, 2.9% and 2.5%.

Measured drop
~~~~~~~~~~~~~

The grid was built on run 015's placed database in place of its old grid, and the drop was solved with OpenROAD's
``analyze_power_grid`` at the sign-off resistances above and the sign-off feed points. Each instance carries its power
from run 015's sign-off, and the cells are scaled by 1.41 to make up for the clock-tree and hold cells that the placed
database lacks. On the old grid the same analysis gave 19.3% and 14.2% against sign-off's 19.7% and 14.4% on the final
database of run 015, so it reads within 0.4 points of sign-off there. The sign-off command's own check needs a final
database, so these figures are estimates.

=================================  ======  ======  =====================================================
Grid and bumps (220 mW)            VDD     VSS     Worst place
=================================  ======  ======  =====================================================
run 015 grid, rows (sign-off)      19.7%   14.4%   register files 3 and 2
run 015 grid, rows                 19.3%   14.2%   register files
this grid, rows                    1.82%   2.87%   register files 3 and 2
this grid, alternating             2.38%   2.56%   register files 5 and 1
=================================  ======  ======  =====================================================

On the alternating map the memories reach at most 7.8 mV on VDD and 8.2 mV on VSS, and cells more than 20 um from
the register-file row 7.6 mV and 8.9 mV. The worst figures are 16.7 mV on VDD at register file 5 and 17.9 mV on VSS
at register file 1. The VSS figure leaves 3.1 mV of the 21 mV, which is more than the analysis's error of 0.4 points
(2.8 mV) on run 015. At the register files the solver reads 0.5 mV (VDD) and 2.1 mV (VSS) below the budget above.

The supply shapes alone (no cells, signal wires or macro pins) were cut from the same database in ten windows and run
through the kit's KLayout deck. Eight lie over the band, the memory row with a pair channel, both ends of the
register-file row and the central channel, and two on the south edge of the memory row, where the memories' edge
stripes lie. Away from the window edges every marker belongs to one of six rules that stock blocks break too
(M8.S.6, M8.W.2, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2), and no shape of one supply overlaps the
other. The floorplan check passes on a floorplan stage built with this grid, with supply wires on M1, M2, M8 and M9
only. The whole deck, the router's checker, LVS and routing have not been run on this grid.

Routing tracks
~~~~~~~~~~~~~~

The grid's stacks and pads take these shares of the routing tracks, counted on run 015's placed database for both
grids. A track is counted as taken where a wire of minimum width would come within the minimum spacing of a supply
shape.

=====  =====================  =====================  =========================
Layer  logic band, run 015    logic band, this grid  over the macros, this grid
=====  =====================  =====================  =========================
M2     12.2%                  12.1%                  (macro layer)
M3     1.2%                   1.2%                   (macro layer)
M4     1.1%                   1.1%                   (macro layer)
M5     1.2%                   1.3%                   2.3% (1.2% before)
M6     1.9%                   1.9%                   3.3% (1.4% before)
M7     1.5%                   1.5%                   5.2% (1.6% before)
=====  =====================  =====================  =========================

M2 loses one track in seven to the rails. In the logic band the grid takes what run 015's grid took, so the
global-routing adjustments there stand. Over the memories and register files the M7 pads of the stacks take 3.6
points more of M7, which is 1.4 points over the whole core (2.9% against 1.5%).
