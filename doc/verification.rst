Pavlodar-PFS verification
=========================

The block is verified at its ports by one self-checking testbench, ``pfs_tb`` in ``tb/pfs_tb.sv``, which instantiates
``pfs`` once as ``dut`` with its default parameters. The testbench is written from the Pavlodar-PFS interface
document and does not look inside the design. Its inputs and expected results come from a transaction-level
reference model of the block, ``model/pfs_model.py``, through the vector generator ``model/gen_cases.py``.

Testbench
---------

The testbench drives ``clk`` with the period given by ``+period_ns`` (1.0 ns by default) and ``aclk`` at twice that
period, with every rising edge of ``aclk`` on a rising edge of ``clk``. Both resets are asserted from time zero up
to the first rising edge of ``aclk`` after twenty cycles, or for the number of cycles that the case's script gives
(eight in ``power_up``), and every input is driven from time zero. Inputs are driven at the clock edge, and the
script's own signals (resets and AXI4-Lite) a quarter period after it.

Each case reads four files from ``tests/cases/``, named after the case:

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
replay sink         drives ``replay_out_ready`` (always, random, random with stalls of 50 to 400 cycles, or low for a
                    set number of cycles before and after each beat 0, repeating over eight replays), and checks the
                    beats and ``notify_data`` against the model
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

A run can hold several cases, which are given in order in ``+test`` with their seeds in ``+seed``
(``+test=full,full_joins +seed=7,14``). Each case after the first starts from both resets asserted together, with
the cycle count at zero and the testbench's vectors, shadows, queues and modes set back to their start values. Every
case makes its own end checks and prints its own figures and summary line. A run ends with ``BENCH PASS`` only when
every case passed every check and completed every expected operation. Otherwise it prints the first twelve errors
and ``BENCH FAIL``, and the cases after a failing one are not started. A check-point rate above its limit is the
exception: it fails the run, but the next case is still started, so that every measurement of the run is made and
printed. Every case has a cycle limit, and every wait in the script a time limit, so a hang also ends in
``BENCH FAIL``.

Runs
----

Every case can be run alone with ``+test=NAME +seed=N``, and ``+trace`` adds a line for each request, answer and
completion. The sign-off command takes at most twelve runs, so ``design.json`` lists twelve runs that carry the
sixteen cases below. Seven runs carry one case each, and these five carry two:

=======================================================================================  ==========================================
Run                                                                                      Cases, in order
=======================================================================================  ==========================================
``+test=workload,sustained +seed=1,15``                                                  ``workload``, then ``sustained``
``+test=backpressure,replay_holds +seed=4,13``                                           ``backpressure``, then ``replay_holds``
``+test=full,full_joins +seed=7,14``                                                     ``full``, then ``full_joins``
``+test=power_up,core_reset +seed=16,9 +verilator+rand+reset+1``                         ``power_up`` from all ones, then
                                                                                         ``core_reset``
``+test=power_up,axi_reset +seed=16,10 +verilator+rand+reset+2 +verilator+seed+11``      ``power_up`` from a random state, then
                                                                                         ``axi_reset``
=======================================================================================  ==========================================

In every pair the second case gives the same cycle counts and results as when it is run alone. Both check-point
cases share one run, because the sign-off command reads ``checkpoint_cycles`` from the workload's run.

The options ``+verilator+rand+reset+1`` (every variable all ones) and ``+verilator+rand+reset+2`` with
``+verilator+seed+N`` (random values from seed N) set the initial state of the design and the testbench at time
zero, so they act on the first case of a run only, and ``power_up`` is placed first. The memory models draw random
numbers from the same generator as the testbench, and how many they draw before the reset acts depends on the
design's initial state. The first case of a run can therefore change its timing with that state (312 cycles for
``power_up`` from all ones, 320 from zeros, and 324 from the random state of seed 11 in a build without the design's
assertions). On the RTL of commit ``0c51285``, seed 11 was one of the random starts that reached the page
extractor's ``a_pick_one_hot``, which read the pick of a staging buffer that had never been loaded.

===============================  ==========================================================  ==============================  ===========================
Case                             Checks                                                      Covers                          Figures
===============================  ==========================================================  ==============================  ===========================
``+test=workload +seed=1``       alternating order (B with 15 new pages in memories 0 to 7   check-point rate, alternating   ``checkpoint_cycles``,
                                 and page 0 in memories 8 to 15, A with page 0 in memories   page order, DR-1 (two new       ``lookup_lanes``
                                 0 to 7 and the pending pages of the B before it in          pages a cycle into one
                                 memories 8 to 15), 80 operations with every lane faulted    register file), DR-2
                                 at one operation per 32/L cycles; the same order with 16
                                 new pages in B, 24 operations, also checked; 360 random
                                 operations of at most 16 pages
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
``+test=replay_holds +seed=13``  six bursts of 48 ready operations on one held page, each    replay rate under
                                 taken with ``replay_out_ready`` low for 0 to 4 cycles       back-pressure on either beat
                                 before beat 0 and 0 to 4 cycles after it, by a pattern
                                 repeated every eight replays: a hold of 4 cycles on beat
                                 1, then one of 1 cycle, then two replays taken at once;
                                 holds of 1 and 2 cycles before beat 0 with holds of one
                                 cycle on beat 1; every hold of 0 to 3 cycles on beat 1
                                 after every other; two patterns drawn at random. From the
                                 first beat 0 of a burst to its last, every cycle with
                                 ``replay_out_ready`` high carries a beat
``+test=full_joins +seed=14``    every entry in use and waiting on one held page except      a join in the cycle of a
                                 two: an operation that takes a slot in entry t - 1 and a    response with every other
                                 join on its page in entry t, sent 0 to 29 cycles after it,  entry in use, a waiter
                                 for 46 entries t, one at each bit of a waiter register      counted against another entry
                                 file and spread over the six files; a waiting operation
                                 that completes early or a join left open fails the run
``+test=sustained +seed=15``     160 operations offered back to back, beat 0 in the cycle    sustained check-point rate at   ``checkpoint_cycles``
                                 after beat 1 of the one before, every lane active and       32/L new pages an operation
                                 faulted, lane i on page i mod p of its own operation, no    (32, 16 and 8 pages at L = 1,
                                 page shared between operations, each request answered       2 and 4); an answered slot
                                 with success in the cycle after it is taken, with           taken again while its
                                 ``page_req_ready`` and ``replay_out_ready`` high; p = 32,   operation waits
                                 then 28, 24 and 20 (48 operations each), then 16 and 8
                                 (160 each); the rate of each set over its operations
                                 after the first 16, checked where p is at most 32/L;
                                 then twice an operation A of 31 pages answered at once
                                 and one held page, and an operation B of 31 new held
                                 pages and A's held one: B's 31 requests must all go out
                                 while A waits (``WAIT_REQUESTS``), the held page on the
                                 first lane looked up, then on the last
``+test=power_up +seed=16``      both resets asserted for 8 cycles from time zero, ``CTRL``  power-up from an unset state
                                 written with 0x1, one operation with every lane active      with the design's assertions,
                                 and faulted on one page, answered and replayed, a core      a core reset after one
                                 reset alone, and one more operation; started from all       operation
                                 ones in one run and from a random state in another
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
``checkpoint_cycles``          the largest of the run's checked check-point rates, rounded, printed once when the run
                               ends; a rate is the number of cycles between first beats taken, over the operations of
                               its set after the first four (alternating order) or the first 16 (``sustained``), and
                               the run fails when any checked rate is above 32/L
``lookup_lanes``               ``CONFIG.LOOKUP_LANES`` as read in the run
``replay_cycles``              cycles between first replay beats over the burst of 128, rounded; the run fails above 2
``response_latency_cycles``    the largest count from the cycle with ``page_rsp_valid`` high to the cycle with beat 0
                               first valid, 9 in every sample; the run fails above the specification's limit of 10
=============================  ==============================================================================================

Every case prints ``lookup_lanes``. ``replay_cycles`` and ``response_latency_cycles`` each come from one case, and
``checkpoint_cycles`` from the two cases of the workload's run, which print each rate on a line of its own. In the
sign-off run of commit ``a97f1e6``, ``burst`` gave ``bench_replay_cycles`` 2, ``latency`` gave
``bench_response_latency_cycles`` 9 and the workload's run ``bench_checkpoint_cycles`` 32, with every checked set at
32.00 cycles an operation (the alternating order with 15 and 16 new pages in B, and ``sustained`` at 32, 28, 24, 20,
16 and 8 pages). The sign-off command takes figures only from runs that pass.

Run time
--------

In the sign-off run of lock, design and bench on commit ``d41a071``, the twelve runs took 5.2 s together (the sum
of the wall times in their run logs, Verilator 5.046 on one thread), between 1,156 and 91,258 cycles each. The
longest are ``full,full_joins`` with 2.0 s, ``workload,sustained`` with 0.9 s (34,980 cycles) and ``entries`` with
0.9 s. The bench check took 18 s with its build. The sign-off command starts each run with ``+verilator+seed+1``
ahead of the run's own options, so a run without ``+verilator+rand+reset`` starts from zeros and the seed in the
run's options takes effect.

Random starts
-------------

The two ``power_up`` runs start from all ones and from the random state of seed 11. In direct runs of the sign-off
build of commit ``a97f1e6``, ``power_up`` also passed from the random states of ``+verilator+seed+1`` to ``60``, and
every other run of ``design.json`` from three random starts each. The design's assertions are held off until the
reset has passed its synchroniser (``reset_pending``), because until then every flip-flop, the synchroniser's
included, is undefined.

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
``DROPPED`` is read at most once between two writes to it. The scan ports are held at zero. The random stall
counters of the replay sink and the IOMMU are not set back between cases, because a write to them from the script's
process changes the order in which Verilator runs the monitors, and with it the random draws of every run. A case run
second can therefore start with a stall left over from the case before. That does not happen in the five pairs of
``design.json``, whose second cases give the cycle counts of their runs alone.

The following changes to the design cannot be seen at the ports, so no run catches them. In the sign-off run of
lock, design, bench, coverage and mutants on the RTL of commit ``77e750c``, the runs caught 25 of 30 mutants over
all modules, with one more proved equivalent, and 17 of 20 in control logic. The bar over all modules is 26, so the
mutant check fails and is listed as open. The survivors are these:

==============  ===================================================================================  =============
Mutant          Change                                                                               Change below
==============  ===================================================================================  =============
3, all          ``state[s] == SLOT_ANSWERED`` stuck at 1 in the page table's ``usable``              first
22, all         ``fired`` stuck at 1 in the page table's reference ``gain``                          second
27, all         bit 41 of ``FILE_BITS'(1) << bit_index`` stuck at 0 in the waiter tracker's          third
                ``search_mark``
29, all         the waiter tracker's ``row_ignore`` stuck at 0                                       last
30, all         ``state[s] == SLOT_QUEUED`` stuck at 1 in ``state[s] == SLOT_QUEUED &&``             see below
                ``request_pick[s]`` of the page table's next state
93, control     ``!refs_add[s][b]`` stuck at 1 in the page table's ``refs_next``                     fifth
95, control     ``buffer_faulted[7]`` stuck at 1 in the extractor's ``select_partner`` of lane 7     fourth
96, control     the extractor's skid data load condition inverted                                    sixth
==============  ===================================================================================  =============

Mutant 30 is redundant logic by reading: the request unit picks only a queued slot, which the page table's
assertion ``a_pick_queued`` states, so the state term adds nothing to ``request_pick`` there. No run was written for
it, and it is listed as a survivor.

Mutant 27 must be in the mark of a place in the waiter queue. A copy of the RTL in which that mark never sets bit 41
passes all twelve runs, and the copies in which the mark for the head or for the register ahead of the queue never
sets bit 41 fail ``full_joins`` (see the tables below).

Two mutants of the run of commit ``ef1c038``, the retire term's use of the last lookup's slots stuck for slot 18
and for slot 20, are caught since commit ``62d2ea1`` by the join sweep of the ``joins`` run.

- Taking every slot in the seen vector as usable, whatever its state (the page table's ``usable`` term), changes
  nothing. A seen slot holds a reference of the operation under lookup, so a slot that is seen and free never
  occurs.
- Adding a reference in a cycle without a fire (the page table's ``gain`` with its fire term stuck) changes
  nothing at L = 1. Such a cycle never has a registered lookup that used a slot, because a lookup at L = 1 that does
  not fire is stalled for want of a free slot and takes none. The assertion ``a_unfired_unused`` states it, and it
  held in every run.
- At L = 1 the waiter queue holds at most one write, and that write is always at the head. A search therefore
  never hits a place other than the head, and a wrong entry bit in the decrement marked for place 0 is never used.
- At L = 1, taking lane 7 as faulted whenever lane 23 completes the row of memory 7 (the extractor's
  ``select_partner``) leaves a stale lane instead of zeros in the low half of that row when lane 7 is not
  faulted. That half is masked by the replay and fault masks, so it gets no slot release, no status and no address
  in the replay beat, and the row is written whole before it is used again.
- Taking a reference away when a gain and a release meet in one bank of one slot (the page table's
  ``refs_next``) changes nothing, because they never meet. A gain lands on a use that is queued or requested, or in
  the cycle of its answer, and a release comes from an operation replayed at least nine cycles after that use's
  answer.
- At L = 1 the extractor's write register is always free when a lookup fires, so its skid is never loaded and the
  condition of its data load is never used.
- Leaving an entry's open-page count as it is at allocation changes nothing, because an entry is freed only after
  its count has reached zero, and nothing adds to or takes from the count of a free entry.
- At L = 1, never ignoring the row of a slot whose whole waiter write is removed by the search changes nothing. The
  queue writes every waiter write within two cycles of its lookup, and the first answer to a newly taken slot
  reaches the search later than that.

Two other changes can be seen at the ports, and only the ``replay_holds`` and ``full_joins`` cases reach a state
that tells them apart. Landing a read in flight only in an empty or surely emptied read register, and never in the
cycle in which beat 1 is taken, turns such a read into a second read of the same entry. The replay after next then
comes a cycle late, but only when beat 1 is held for exactly one cycle, the replay after it is taken at once, and an
earlier hold has let the next entry's read go out ahead. In the ``replay_holds`` case a hold of 4 cycles on the
beat 1 before it, or of one cycle on the beat 0 before it, does that, and a hold of 2 cycles on the beat 1 before it
does not. The other twelve cases reach that state but do not measure replay timing under back-pressure. The
``replay_holds`` case reaches it in three of its six bursts and fails on the lost cycle, because the replay rate of
one operation every two cycles while ``replay_out_ready`` is high leaves no cycle without a beat while ready
operations wait.

Changing one bit of the entry that the queue search marks for a decrement is seen only where a search reaches that
bit. At L = 1 a search finds a write only for a join in the few cycles around its slot's answer. A mark that is lost
leaves the join open. An extra mark releases a waiting operation early only when the entry that it names is in use,
because a decrement given to a free entry is lost at its next allocation. The ``joins`` run arranges searches for
bit 23 of each register file with every lower entry in use. The ``full_joins`` run joins at every bit of a register
file with every other entry waiting on one held page. On a copy of the RTL that prints each search hit, its 30 join
times found the joining write once at the head of the waiter queue and once in the register ahead of the queue, for
each of the 46 joining entries.

Both changes and four variants of the second were made on copies of the RTL outside the repository, taken from an
earlier working tree of the RTL (before the last change to the fault intake's buffer loads and the replay engine's
beat selects), with its own assertions removed, as in the sign-off command's mutant runs. All fourteen cases were
run on each copy, each in a run of its own, with Verilator 5.046:

=====================================================  =====================================  ===========================
Copy of the RTL                                        Runs that fail                         First error
=====================================================  =====================================  ===========================
``read_land`` without its ``land_second`` term         ``replay_holds`` only, 30 errors in    ``replay_out idle with
                                                       bursts 1, 2 and 6 (first beats over    replay_out_ready high after
                                                       166, 135 and 211 cycles, 154, 123 and  3 of 48 replays``
                                                       205 on the unchanged RTL)
bit 41 of the mark for the head of the waiter queue    ``full_joins`` only                    ``source still sending``:
never set                                                                                     the join in entry 41 never
                                                                                              completes, and no entry is
                                                                                              free again
bit 41 of the mark for the register ahead of the       ``full_joins`` only                    as above
queue never set
bit 40 of the mark for the head also set at every      ``burst`` and ``full_joins``           an operation completes
hit                                                                                           before its page is answered
bit 30 of the mark for the register ahead of the       ``burst`` and ``full_joins``           as above
queue also set at every hit
bit 3 of the bit number marked for the head inverted   ``full_joins`` and seven of the        as above
                                                       other twelve cases
=====================================================  =====================================  ===========================

On the unchanged RTL, with and without its assertions, all fourteen cases pass, and the other twelve give the
same cycle counts and figures as before the two cases were added. With the RTL's assertions kept, the first copy
stops at the replay engine's ``a_read_land`` in ``burst``, ``backpressure``, ``entries`` and ``replay_holds``, and
the copy with bit 40 set stops at the waiter tracker's ``a_no_underflow`` in seven of the other twelve cases and in
``full_joins``. The sign-off command simulates its mutants without assertions, so only the port checks count there.

The first change and three variants of the second were made again on copies of the committed RTL, with its
assertions removed, and the twelve runs of ``design.json`` were run on each copy with Verilator 5.046 from the
all-ones initial state, as the sign-off command starts them:

==========================================  ==========================================================================
Copy of the RTL                             Runs that fail
==========================================  ==========================================================================
no change                                   none
``read_land`` without ``land_second``       ``backpressure,replay_holds``, in ``replay_holds`` with 30 errors, the first
                                            ``replay_out idle with replay_out_ready high after 3 of 48 replays``, after
                                            ``backpressure`` passed
bit 41 never set in the mark for the head   ``full,full_joins``, in ``full_joins`` with ``source still sending`` and
                                            operations left open, after ``full`` passed, and ``burst`` with operations
                                            left open
the same in the mark ahead of the queue     ``full,full_joins``, in ``full_joins`` as above
the same in the marks of the queue places   none
==========================================  ==========================================================================

``burst`` passes on the copy with bit 41 lost for the head when it starts from zeros, so that failure depends on the
initial state. Every other run passes on every copy.

Late change
-----------

The late change of the Pavlodar-PFS interface (Late change: second request after an invalid answer) is verified on
copies of the frozen RTL and testbench to which ``make eco-src`` applies the ECO's patches. The bench of the ECO's
sign-off configuration holds the twelve runs above with their vectors unchanged, and six of them take one case of
the late change after their own:

================================================================================================  =====================================================
Run                                                                                               Cases, in order
================================================================================================  =====================================================
``+test=errors,eco_failure +seed=5,23``                                                           ``errors``, then ``eco_failure``
``+test=stale,eco_stale +seed=6,25``                                                              ``stale``, then ``eco_stale``
``+test=joins,eco_join +seed=8,24``                                                               ``joins``, then ``eco_join``
``+test=power_up,core_reset,eco_core_reset +seed=16,9,26 +verilator+rand+reset+1``                ``power_up``, ``core_reset``, then ``eco_core_reset``
``+test=power_up,axi_reset,eco_twice +seed=16,10,22 +verilator+rand+reset+2 +verilator+seed+11``  ``power_up``, ``axi_reset``, then ``eco_twice``
``+test=registers,eco_success +seed=11,21``                                                       ``registers``, then ``eco_success``
================================================================================================  =====================================================

The cases' vectors come from ``python3 model/gen_cases.py --eco``, which builds them through the reference model
with the second request.

The testbench patch changes only the IOMMU. A request on a slot whose last accepted answer was a first invalid answer
is a second request. It is never held for a release, and it is answered after the run's shortest answer time (the
low bound of the script's answer times, 4 cycles unless a run sets it), with the status that the key file gives for
its request number. A key whose later statuses repeat its invalid status therefore aborts with the same notify word as
in the frozen design, and the twelve runs keep their expected results. In the ``entries`` run the completion order
holds only because the second answer comes that early. A first version of the patch answered it after a random 4 to
40 cycles, and one released group of operations then completed among the next, against the order in the vectors.

=================================  =================================================================================
Case                               Checks
=================================  =================================================================================
``+test=eco_success +seed=21``     pages answered invalid and then with success, on one lane, a memory pair, three
                                   lanes and all 32 lanes; six pages with invalid or successful first answers over
                                   six operations, answered in random order; 20 random operations with
                                   ``page_req_ready`` high 30% of the time. Every lane is replayed, no notify word is
                                   sent, and each page answered invalid first has exactly two requests
``+test=eco_twice +seed=22``       invalid twice aborts with status 1 and the lowest aborting lane, beside pages
                                   answered with failure and success; a slot used again after such an abort requests
                                   twice again (four requests for the key); all 32 slots in use with 16 pages
                                   answered invalid twice while another operation's lookup waits for a free slot,
                                   and ``STATUS`` with every slot in use
``+test=eco_failure +seed=23``     invalid and then failure (2) or an unknown status (5, 7) aborts with the second
                                   status; failure and unknown statuses (2, 3, 6) in a first answer send no second
                                   request
``+test=eco_join +seed=24``        design review finding DR-9: an operation with three lanes on the page of a waiting
                                   operation, sent 0 to 21 cycles before the first invalid answer, so that its
                                   lookups fall before, in and after the cycle of the answer, and a third operation
                                   sent while the second request is outstanding (answered 150 cycles after it is
                                   taken). All are replayed after two requests, and with the second answer invalid,
                                   all are aborted
``+test=eco_stale +seed=25``       two copies of the first invalid answer while the slot is queued again, dropped and
                                   counted in ``DROPPED``, with second answers of success, invalid and failure; four
                                   stale answers while six second requests are outstanding
``+test=eco_core_reset +seed=26``  a core reset alone with the second request in flight: ``IN_FLIGHT`` keeps the
                                   bit, the old answer is dropped, counted and clears it, and the page faulted again
                                   takes a new slot use with two requests; a core reset alone with the second request
                                   queued while ``ENABLE`` is clear, with the bit clear before and after; 40
                                   operations on pages that always answer invalid, with a core reset in mid-traffic
=================================  =================================================================================

One sign-off run of the ECO configuration with lock, design, bench, coverage and mutants, on the RTL and testbench
of commit ``83e7347`` with the ECO's patches, gave these results.

=================================  =================================================================================
Check                              Result
=================================  =================================================================================
bench, twelve runs                 pass, the six cases of the late change among them; ``checkpoint_cycles`` 32,
                                   ``replay_cycles`` 2, ``response_latency_cycles`` 9, as in the frozen design
coverage                           lines 100% (1,127), branches 99.8% (425 of 426; the missed branch is the rank
                                   compare at L = 1 in the page table's allocation, as in the frozen design)
mutants                            28 of 30 over all modules and 19 of 20 in control logic
=================================  =================================================================================

The draw put one mutant in the new logic, a stuck bit of the key handed to the request unit with the slot queued
again, and the run with ``eco_success`` caught it. Three mutants survived, all outside the change and of the kinds listed under
Known limits: the answered term of the page table's ``usable`` stuck at 1, bit 41 of the waiter search's entry mark
stuck at 0, and ``select_partner`` of lane 7 stuck at 1. None of the runs reaches a case that tells them apart, and
no test was added for them in this change.

Each of these copies of the patched page table was run outside the repository with every case on its own, on the
RTL and testbench from before cases could share a run:

==============================================  ====================================================================
Copy                                            Result
==============================================  ====================================================================
the frozen page table with the patched          every run of the late change fails (a replay reported as an abort, a
testbench                                       wrong notify status, one request where two are expected, an
                                                operation completed that a core reset should have lost). Of the
                                                twelve frozen runs, ``errors`` and ``entries`` fail, because the
                                                patched IOMMU takes the next request on a slot after any invalid
                                                answer for a second request, and the other ten pass
slot answered for one cycle after a first       ``eco_join`` and ``eco_core_reset`` stop on ``a_retry_fresh``; with
invalid answer, then queued again (DR-9)        the page table's assertions removed, both fail with "second
                                                outstanding page request for key" and operations left open. Every
                                                other run passes
status not set to success when a slot is taken  ``entries``, ``eco_twice``, ``eco_join``, ``eco_stale`` and
                                                ``eco_core_reset`` fail
waiter row read at the first invalid answer     ``workload``, ``backpressure``, ``errors``, ``entries`` and every run
                                                of the late change fail
every invalid answer requested again            ``workload``, ``backpressure``, ``errors``, ``entries``,
                                                ``eco_twice``, ``eco_join``, ``eco_stale`` and ``eco_core_reset``
                                                fail, most with operations left open
no lookup stall after a first invalid answer    ``a_queued_split`` fails in ``workload``, ``backpressure``,
                                                ``errors`` and ``eco_core_reset``
==============================================  ====================================================================

These cases of the late change are not run:

- a wrong-VMID answer to a second request, because the testbench injects a wrong VMID only on a held request and a
  second request is never held
- a copy of the first answer after the second request is taken, which the interface leaves to the IOMMU's rule
- the response to replay latency from a second answer, which only the frozen ``latency`` run measures from first
  answers
- the one-cycle wait of a lookup after a first invalid answer, which no figure measures, because the check-point
  rate comes from the part of ``workload`` without invalid answers
- widths other than L = 1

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
