Pavlodar-PFS protocol models
============================

The ordering and replay rules of Pavlodar-PFS are checked in two Murphi models before the RTL is written. The
message model follows one operation's lanes, slots, page requests and answers as atomic steps, including core
resets and stale answers. The pipeline model follows the same rules cycle by cycle through the page table, the
waiter tracker, the replay buffer and the replay engine, with the stages, stalls and bypasses of the unit contract
in the Pavlodar-PFS implementation plan and nothing more. Both are explicit-state models checked with rumur at the
smallest size at which requests collide.

Running the models
------------------

``make model`` runs ``model/murphi/run.sh``, which is not part of CI. For each model the script generates the checker
with ``rumur --threads 4 --deadlock-detection off``, compiles it with ``cc -O2 -mcx16`` and runs it for at most
3600 s (``MODEL_TIME_LIMIT``). The limit was 300 s until the bank rule of the page table, which made the state spaces
5 to 16 times larger, and three of the five configurations now need more (see Results). Output goes to
``build/model/``, with one log for each model. ``MODEL_THREADS`` and ``MODEL_OUT`` set the number of threads and the
output folder. A model fails when rumur or the compiler fails, when the checker
reports an error or a cover that was not hit, when its log has no state count, or when it runs out of time. A run
with ``MODEL_TIME_LIMIT=5`` fails with ``no result within 5 s``.

The pipeline model is checked three times. ``pfs_pipeline`` is the file as committed. ``pfs_pipeline_collide`` is
the same file with ``ENTRIES`` set to 3, ``COLLIDE`` set and ``KEYS`` set to 2, and ``pfs_pipeline_single`` is the
same file with ``LOOKUP_LANES`` set to 1 and ``PLACES`` set to 2, the width at which the design is built. The script
writes both into the build folder. The message model is checked twice, as committed and as
``pfs_messages_rerequest``, the same file with ``REREQUEST`` set, which adds the late change.

Message model
-------------

``model/murphi/pfs_messages.m`` has two entries, two lanes an operation, two slots, two page keys and the three
response statuses. An operation arrives in a free entry, a single extractor looks its faulted lanes up one at a
time, and the entry replays or aborts once it has no open page. Keys and entries are scalarsets. Each slot use
carries a generation, a ghost number that names the request it holds, and the IOMMU keeps the generation of every
request that it has taken and of every answer that it has given.

Each slot has two banks, each with a reference count, a status, a generation and, with the late change, a request
count. The slot's present use is in one bank, and the other bank can hold an earlier answered use whose operations
still wait for replay. A lane records its slot, the bank and the generation at lookup. An answered slot whose
present bank has references retires when its other bank has none and the operation being extracted has not used
it. The use then stays in the bank it leaves, and the slot is free. An answered slot with no reference in its
present bank becomes free, and a replay or abort takes one reference from each slot the operation uses, in the bank
that its lanes recorded. The retire is a step of its own, which can be taken at any time it is allowed, so the
model covers the RTL, where it happens in the first cycle it is allowed. The model names the two banks by their
use, present and earlier, and renames the lanes' records when a slot retires, where the RTL flips the slot's bank
bit. The two are the same up to the names of the banks.

The environment can do the following at any time:

- answer a request that it holds, with any status, and keep a copy of the answer to send again later
- send the copy again
- send an answer with a wrong VMID for any slot
- assert a core reset alone, which clears entries, slots and the request register and keeps the in-flight vector
- set ``ENABLE``
- stop all new traffic (used only by the liveness property)

The model checks these properties:

=====================  ===================================================================================
Property               Check
=====================  ===================================================================================
ownership              a slot is never taken while its present bank is referenced or while its request is in
                       flight or held by the IOMMU, an accepted answer always carries the generation of the
                       slot's request, each bank's reference count equals the number of entries that use
                       it, and no release takes a count below zero
data                   at replay, every faulted lane's slot and bank still hold the lane's generation, the
                       IOMMU's answer for that generation exists, and the replay and abort decision and the
                       notify status equal those that the IOMMU's answers give
retire                 a slot never retires while the operation being extracted uses it, and no entry uses
                       its other bank when it retires
status                 from its answer until its operation is released, the use that a lane recorded keeps
                       the generation and the status of the IOMMU's answer
seen rule              a lane takes a new reference only on a queued or requested slot, and at most one slot
                       matches a lane
order                  an entry replays only when every slot it uses is answered, and its open-page count
                       equals its number of waiter bits
deadlock               from every reachable state, once new traffic stops and no reset follows, a state with
                       every entry and slot free and no in-flight bit can be reached
=====================  ===================================================================================

Covers check that the model reaches a lane that uses its own operation's earlier answer, an answered slot beside a
pending slot on the same key, an orphaned in-flight bit after a reset, a repeated answer outstanding while its slot
is requested again, an abort, a slot taken while its earlier use waits for replay, and a replay that reads the
earlier bank.

The model leaves out:

- responses during a core reset, which is one atomic step
- a reset of both domains together, and ``IN_FLIGHT`` writes by software
- ``ENABLE`` cleared in mid-traffic, intake framing and the AXI4-Lite slave
- the order of requests and the choice of slot, where any usable slot may be taken (a superset of lowest first)
- the pending gain and the stale seen bits that can hold a retire off in the RTL, which the free timing of the retire
  covers

Late change
~~~~~~~~~~~

``REREQUEST`` adds the second request after an invalid answer, as the Pavlodar-PFS interface specifies it (Late
change: second request after an invalid answer). It is false in the committed file. The sizes stay those of the
message model. Two entries, two slots and two keys are the smallest at which one operation can join a slot whose
second request is outstanding while the other slot holds another page, and at which a copy of the first answer can
meet the second request.

With the option, the status of the present bank is set to success when the slot is taken. An accepted invalid answer
to a slot whose status is not invalid moves the slot back to queued with status invalid, clears its in-flight bit and
keeps its waiters, and any other accepted answer makes the slot answered. A ghost count of the requests of each slot
use, kept in its bank, adds these checks to those above:

==========================  ================================================================================
Property                    Check
==========================  ================================================================================
exactly once                a slot use is never requested a third time
status                      a queued slot's status is invalid exactly when it has been requested once, and a
                            requested slot's exactly when it has been requested twice
first answer                no operation completes with the status of a first invalid answer
==========================  ================================================================================

The data property then compares each lane's status with the IOMMU's answer to the slot's last request. Covers check
a join while the page is requested again, a copy of the first answer while the slot is queued again, a replay and an
abort after a second request, and a core reset while a second request is queued and while it is in flight. Without
the option they are hit at once. The second request carries the generation of the slot use, like the first, so a
copy of the first answer is kept from the second request only by the rule that a repeat arrives before the slot's
next request is taken (``DUPLICATE_BEFORE_REUSE``), which the interface already requires of the IOMMU.

The model takes the first answer, the return to queued and the hand-over to the request unit as one step. The cycle
in which a lookup that needs a new slot waits, and the fresh-slot port that carries the slot queued again, are in
neither model. The pipeline model was not extended, so they are checked by the RTL's assertions (``a_again_alone``,
``a_queued_split``) and the testbench alone.

A first version that gave each request a generation of its own, and kept ghost flags for the covers, had 4.89
million states and did not finish its liveness proof within 300 s. The request generation was dropped and the covers
were written as statements in the rules, which gave the figures before the bank rule under Results.

Modelling the change decided three rules of the interface: the first invalid answer moves the slot straight back to
queued (the rule of design review finding DR-9), the slot's own status tells the second request from the first, and
the first answer clears the in-flight bit, so that a copy of it while the slot is queued again is dropped.

Pipeline model
--------------

``model/murphi/pfs_pipeline.m`` has one procedure for the clock edge, whose parameters are the inputs of the cycle:
an IOMMU answer (none, or a slot it holds and a status), ``replay_out_ready``, and the ready entry that the pick
takes when the pick register is empty. Two rulesets call it, one with a ready pick and one without, so that a cycle
without a pick is not explored once for every entry. ``replay_out_ready`` is varied only while a beat shows, since
it has no effect otherwise. An operation is presented to the select stage between clocks. The model holds every
table and register of the unit contract that the protocol passes through:

- the slot table with state, key, bank bit, two banks of status and reference count and the registered flags
  ``held`` and ``other_held``, the seen vector, the registered lookup outcome that is committed in the next cycle
  (``fired``, taken slots, ``lookup_first``, ``lookup_last``), the slots of the last lookup whether or not it fired
  (``fired_used``), the registered key compare of L = 1, the in-flight vector, and the request unit's pick register,
  round-robin pointer and request register, whose slot ``request_pick`` names in the next cycle
- the response register (stage 0), the waiter read register (stage 2) and the decrement register (stage 3)
- the waiter rows, the incoming register of a lookup's waiter writes, the waiter write queue with whole and masked
  writes and holes left by the search, the registered ``waiter_ready`` and the open-page counters
- the select, key and lookup stages, the lanes held behind a lookup that is tried again after a stall, the partial
  register of L = 1, the write skid, the write stage, the replay buffer's skid and the contents of the lane and
  header memories
- the entry states, the registered ready vector, the pick register with ``pick_fresh``, the read issue and load
  terms registered a cycle ahead, the read in flight and the re-read, the read register with its registered lane
  statuses, the beat and hold registers and the release register with its banks

Slot states and the seen vector are read through the registered commit exactly as in the RTL, and a reference gain
is added one cycle after the commit. The search in stage 2 covers the queue and the incoming register. A hit in the
incoming register is dropped before it reaches the queue and its entry is marked, and a whole write found in either
place makes the row read ignored. The read of the replay buffer follows the rule of the unit contract: a read goes
out when the read register is empty or may be emptied in this or the next cycle, and a read whose data finds the
register still full is issued again for the same entry.

At L = 1 the extractor looks up one lane a cycle, lane k before lane k+16, and a low lane whose high lane is faulted
waits in the partial register until the lookup of the high lane writes their row. The lane is compared with the
slots through the compare registered from the key stage, as in the Pavlodar-PFS implementation plan (Page table). On
a move, the compare of the next lane with every slot is registered, and the slot whose key the lookup writes in that
cycle (the lowest free slot with nothing in flight, whether or not the lookup fires) takes the compare of the next
key with the lookup's own key instead. Without a move, the written slot's bit is set for a lookup of the stage's own
lane, and for a lookup that is tried again it takes the compare of the retried key with the stage's key. While a
lookup is tried again the compare is masked, so the retried lane takes a free slot or stalls again. At L = 2 the
keys are compared in the lookup cycle, as in the RTL.

The request register is loaded from the request unit's pick, and ``request_pick`` names its slot in the next cycle,
which moves the slot to requested at the end of that cycle. In that cycle the slot is still queued in the page
table, where a lane can join it, and the next pick leaves it out together with the slot being loaded.

The retire is formed in every cycle from registers alone, as in the page table since commit ``77e750c``. A slot
retires when its held state is answered, ``held`` is set and ``other_held`` is clear, its bit in the held seen vector
is clear, and the last lookup neither took nor joined it. The held seen vector counts as empty in the cycle after an
operation's last lookup is committed, and that commit also clears the seen vector. The flags are registered from the
next reference counts and the next bank bits. The slots of the last lookup are registered whether or not it fired,
which covers a pending gain and what the lookup added to the seen vector, so a slot that a stalled or waiting lookup
joined does not retire in the next cycle. At L = 2 the second lane of a lookup whose first lane stalls is therefore
still compared with the slots. The RTL asserts that at L = 1 a lookup that does not fire uses no slot
(``a_unfired_unused``), and the model checks the same.

A retiring slot counts as free in the allocation of that cycle, so a lane can take it, and such a lane records the
bank after the flip. At L = 1 it is also the slot whose key the lookup writes when it is the lowest allocatable
slot. The bank bit flips and the slot falls free at the end of the cycle, whether or not the lookup fires. Each
lane's slot and bank travel through the write stages into the lane row, the read register selects each lane's
status by slot and bank, and the release register names the bank in which each slot is released.

Before it was brought to this form, the model followed the terms of commit ``ce0f08c``, which read the slot state
and the seen vector through the commit, masked the seen vector with ``lookup_first`` and held a retire off by the
pending gain alone. The first two tables under Results are from the register form, and the figures of the earlier
terms follow them for comparison.

After every clock edge each slot's present bank is renamed bank 0, together with every record of the slot's banks in
the entries, rows, stages and registers. The two banks are alike until a lane names one, so this merges states that
differ only in the names of the banks. A version without it had passed 26 million states in ``pfs_pipeline`` when it
was stopped after 900 s.

The sizes are as follows:

================================  ==================  ========================  =======================
Quantity                          ``pfs_pipeline``    ``pfs_pipeline_collide``  ``pfs_pipeline_single``
================================  ==================  ========================  =======================
entries                           2                   3                         2
slots                             2                   2                         2
lane memories and header          2 and 1             2 and 1                   2 and 1
lanes looked up a cycle (L)       2, one memory       2, one memory             1, one lane
faulted lanes                     0, 1 and 2          0 and 1                   0, 1 and 2
waiter queue places               3                   3                         2
page keys                         3                   2                         3
pages of one operation            at most 2           at most 2                 at most 2
answer status                     success, failure    success                   success, failure
``replay_out_ready``              any                 any                       any
``page_req_ready``                high                high                      high
liveness                          checked             not checked               checked
================================  ==================  ========================  =======================

Lane 3 is never faulted, and lane 2 is faulted only together with lane 0, because its row is the same as that of
lane 0 in every respect that the model tracks. At L = 1 lane 2 is the high lane of memory 0, for which lane 0 waits
in the partial register. The queue has the RTL's size rule with one place for the queue proper and L places for the
incoming writes, which gives three places. With the registered ``waiter_ready``, a lookup can then fire only while
at most one place is in use, and a write can still wait behind another. At L = 1 the rule gives two places, and the
model checks that ``waiter_ready`` stays high.

The model has three page keys. A lane stalls only when no slot is free or retiring and no usable slot holds its page.
In the RTL this happens whenever every slot holds another page, and its smallest case is two slots pending for an
earlier operation's two pages and a lane on a third page with a lookup behind it. With the two keys that the model
had before, the register form let no lookup stall with lanes moved behind it in ``pfs_pipeline`` or
``pfs_pipeline_single``, and the covers of the retried lookup were not hit (see Results). The collide configuration
reaches all of its covers with two keys and keeps them.

An operation has at most two pages, one for each slot, as in the RTL, where the 32 lanes of an operation name at most
32 pages. With more pages than slots an operation would stall for good, because the slots that it has seen do not
retire while it is in lookup. A run of ``pfs_pipeline_single`` with three keys and no such limit explored about 4.35
million states, and its liveness proof still had 2,104,116 of them unproved, and was proving fewer than ten a second,
when it was stopped after 31 min.

The model checks these properties:

===========================  ===============================================================================
Property                     Check
===========================  ===============================================================================
rows                         each lane row and header row is written exactly once for its entry, only while
                             the entry is extracting, all of them are in memory when ``written_valid`` moves
                             the entry to waiting, and no write is lost between the lookup and the memory
write skid                   a lookup never fires into a full skid, and the skid holds a write only behind
                             the write stage
commit                       no lane matches two slots and no slot is taken twice when states are read
                             through the registered commit, no slot falls free while a reference gain is
                             pending, the lookup stage is never empty between two lookups of one operation,
                             and at L = 1 a lookup that does not fire uses no slot
key compare                  a lane joins only a slot that holds its page and passes over no usable slot
                             that holds it, and at L = 1 no lane uses a compare bit that was registered before
                             its slot's key was written
requests                     the request pick and ``request_pick`` name a queued slot, and no request is
                             issued for a slot in flight
waiter bits                  at every response read, the entries marked by the row, the queue and the
                             incoming register equal the entries waiting on that slot, no entry is marked
                             twice, and no stale row bit is read
counts                       an entry's count plus its incoming writes equals its waiting slots plus a pending
                             decrement, without underflow or overflow
order                        a ready bit or a pick is held only for a waiting entry with a zero count, all
                             rows written, no waiter write queued or incoming, no decrement pending and every
                             slot it uses answered
reads                        the registered read and load terms equal the read rule, a read lands only in an
                             empty read register or one emptied in that cycle, the lane statuses registered
                             at the load are those of answered uses, read by slot and bank, and are unchanged
                             at the transfer
exactly once                 an entry between its pick and its release is in exactly one of the pick
                             register, the read in flight or the re-read, the read register and the release
                             register, and it is released once
beats                        the beat and hold registers are never loaded while full, and the replay buffer's
                             skid is empty at every read
memory ports                 no memory is written twice in a cycle, and at most one operation finishes its
                             writes in a cycle
ownership                    each bank's reference count plus a pending gain equals the entries that use that
                             bank, no release takes a count below zero, and a slot is freed only with nothing
                             in flight and no waiter other than those read in that cycle
retire                       a slot never retires while an operation with lanes still to look up uses its
                             present bank, no entry uses its other bank when it retires, and all lanes of one
                             operation on one slot record the same bank and are released in it
status                       from the waiter read that ends its wait until its release, each use of an
                             operation is answered and holds the status that the read delivered
deadlock                     from every reachable state, a state with all entries and slots free and the
                             pipeline empty can be reached (not in ``pfs_pipeline_collide``)
===========================  ===============================================================================

Stale waiter bits are undefined values in the model, and any read that depends on one fails, which covers every
value that an earlier use can leave. A row is also undefined once it has been read, because the next use of its slot
starts with a whole write. In the same way, the compare bit of a slot without a key (a free slot, or an answered
slot that the operation has not seen) is undefined, and so is every bit while the stage holds no lane. A lookup that
uses an undefined bit fails.

Covers check that the model reaches a queued write and an incoming write removed by a response, a join in the cycle
of the response to its slot, an answered slot with a reference gain pending, a lane that uses a slot taken by the
lookup before it, a lane that uses its own operation's answer, a lane that joins a slot in the cycle in which
``request_pick`` names it, the read register waiting for the port, a read that is issued again, a read that lands
as the register empties, an abort and an operation without faulted lanes. At L = 2 they also check two slots taken
in one cycle and a lookup waiting for queue space, and in ``pfs_pipeline_collide`` the write stage waiting for the
replay buffer's skid and a lookup firing in that cycle. At L = 1 they check a key write forwarded on a move to a
lane of the same page, a retried lane that takes a slot for the page of the lane behind it, and a retried lane
whose stage holds the page of a usable slot, which is where the mask matters. For the bank rule they check a slot
that retires and is taken in the same cycle, a slot that retires untaken, a slot that retires in the cycle after the
last commit of an operation that saw it, a retire held off by a pending gain, by the other bank and by the seen
vector, and a lane status read from the other bank. In ``pfs_pipeline`` they also check a retire held off by the
slots of a lookup that did not fire. At L = 1 the RTL's assertion ``a_unfired_unused`` rules that case out, and in
the collide configuration, where each lookup has one lane, it was not reached.

The model leaves out:

- resets, ``ENABLE`` and back-pressure on ``page_req_ready``
- the intake's staging buffers and the extractor's pick registers, since an operation can be presented in any cycle
  once the previous one has left the select stage, which covers every delay they add
- the notify registers, which have no back-pressure and feed nothing else
- addresses and header fields, since a lane row carries only its slots and the header only its presence
- the keys and compare bits of free slots, and with them the key loads of a lookup that takes no slot, because a
  lookup that takes a slot writes both the key and the compare bit in that cycle
- the two registered versions of the request unit's pick, since the model forms the round-robin pick itself, with
  which the RTL's assertions ``a_pick_first`` and ``a_second_next`` compare them
- the partial register's loads at every lookup of a low lane, of which the model keeps only the one that fires,
  since that is the last before the high lane
- the replay buffer's write acceptance registered a cycle ahead (``write_overlap``): the model forms it in the cycle
  of the write, which gives the same acceptance, and the RTL's assertion ``a_conflict_exact`` checks that equality
  in every bench run
- the six register files as separate memories, because every write reaches them through one queue place a cycle
- the pointer mask of the ready pick, where any ready entry may be taken, a superset of the round-robin order
- a whole waiter write removed by the search, with the row ignored, which no run reaches (see below)
- a lookup that fires while the write skid is full, which takes a fourth entry (see below)

The ignored-row path is not reached at these sizes. A slot taken by a lookup that fires in cycle t is named in
``request_pick`` at t+3 and its row is read no earlier than t+6, while its whole write is in the incoming register
at t+1 and leaves a three-place queue by t+4. A whole write is therefore never in the incoming register at its
response, and to be still queued it needs four older places in use at t+2. While the model was written, a version
with three entries and every lane pattern had more than 41 million states after 15 minutes, and neither a later
version (7.7 million states in five minutes) nor a depth bound of 30 steps finished in time. Three entries are
therefore checked only in the collide configuration.

The write stage waits only in the cycle after a replay read, while the replay buffer's skid drains, so a lookup
fires into the write skid in that cycle and the skid moves on in the next. A lookup that would fire while the skid
is full needs three operations extracting besides the one being read, which takes four entries. The check that
the skid is never overwritten is in the model, but no configuration reaches it.

Rules decided while modelling
-----------------------------

The unit contract of the implementation plan leaves the following open, and the models fix them as listed. The RTL
must follow them.

1. ``count_zero`` is taken straight from the counters. The ready vector formed from it is registered and leaves out
   the entry whose pick was loaded in the cycle before, which is still waiting.
2. The pick register loads only when it is empty, and it is emptied when its entry's first read is issued.
3. ``written_valid`` is registered. It pulses in the cycle after the write that carries ``write_last``, and the
   entry is waiting from the end of that cycle.
4. An entry is freed one cycle after its read register empties, at the same edge at which ``release_slots`` takes
   effect.
5. A place removed by the search stays in the ring as a hole until it is the oldest, and ``waiter_ready`` counts it
   as used.
6. The search covers the oldest place and the incoming register as well. A matching oldest place is dropped, not
   written, so no row is read and written in one cycle, and a matching incoming write does not enter the queue.
7. An aborted operation also waits until the beat register is empty or its second beat is taken, like a replay.
8. At most one slot can match a lane, so the lookup needs no priority between slots. Both models check this.
9. ``write_accept`` is also low when the replay buffer's skid holds a write with ``write_last`` and the write stage
   holds another write with ``write_last`` (finding 3).
10. In stage 1, an in-flight bit of a slot that is not requested is cleared only when the response's VMID equals the
    slot's. The slot key registers are not reset by a core reset alone, so a slot with its bit set keeps the VMID of
    its old request (finding 1).
11. The IOMMU answers each request once. A repeated answer is dropped and counted only while its slot has nothing in
    flight (finding 2).
12. The response register and the in-flight clear keep working while the core reset alone is asserted, so an answer
    that arrives during the reset still clears its bit. The message model assumes this, since its reset is one step.
13. A reference gain is added in the cycle after its commit, to the present bank. This is safe because a gain lands
    only on a queued or requested slot, only answered slots fall free, and a slot with a gain pending does not
    retire. The pipeline model checks that no slot falls free with a gain pending.
14. ``waiter_ready`` assumes that the lookup of the current cycle fires with L writes, because those writes reach
    the queue one cycle later through the incoming register.
15. A lookup fires only while the write skid is empty, so the skid holds at most one write and never needs
    ``write_accept`` in the fire.
16. The lane statuses are registered with the read register, not at the transfer. A ready operation's slot uses are
    answered and keep their status in their bank until its release, and the pipeline model checks that they are
    unchanged at the transfer.

Findings
--------

Finding 1, a wrong-VMID answer frees an orphaned slot. The implementation plan (Page table) clears the in-flight
bit of a slot that is not requested on any response, while the Pavlodar-PFS interface (Page response) requires that
a response with a wrong VMID changes nothing else. The message model with the plan's rule fails the invariant that
the IOMMU holds only in-flight requests:

#. Operation A faults on page P with VMID 5. Slot 0 is taken, its request leaves, and the IOMMU takes it
   (``IN_FLIGHT`` bit 0 set).
#. A core reset alone frees slot 0 and keeps bit 0.
#. A response for slot 0 with VMID 6 arrives. Slot 0 is not requested and bit 0 is set, so the bit is cleared.
#. Software sets ``ENABLE``. Operation B faults on page Q with VMID 5 and takes slot 0, and its request is taken.
#. The IOMMU's answer to A's request (slot 0, VMID 5) arrives and is taken as the answer for page Q.

With rule 10, step 3 is dropped and counted, bit 0 stays set, and slot 0 is not taken in step 4. The answer in
step 5 is then dropped and clears the bit.

Finding 2, a repeated answer after reuse. If the IOMMU repeats an answer after the block has freed the slot, taken
it for another page and had that request taken, the repeat is taken as the new answer. The message model fails
with "answer applied to another request":

#. Operation A takes slot 0. The request is taken and answered with success, and the IOMMU keeps a copy.
#. A replays, slot 0 is freed, operation B takes slot 0 for another page, and that request is taken.
#. The copy arrives with slot 0 and the same VMID and is accepted as B's answer.

The block cannot tell the two answers apart, so the interface must require rule 11 of the IOMMU.

Finding 3, two operations finish their writes in one cycle. ``written_valid`` carries one entry, but the replay buffer's skid and
the write stage can each complete an operation in the cycle after a replay read. The pipeline model without rule 9
fails with "two operations finish their writes in one cycle" in the collide configuration:

=====  =======================================================================================================
Cycle  Event
=====  =======================================================================================================
n-2    Entry 0 (an operation without faulted lanes) is waiting with a zero count. Operation A in entry 1 has
       faulted lanes in memories 0 and 1, and its first lookup (memory 0 and header) fires.
n-1    A's second lookup (memory 1, ``write_last``) fires. Entry 0 is picked. Operation B in entry 2, with no
       faulted lane, is presented.
n      The read of entry 0 is issued. A's memory 1 row moves from the write stage to the replay buffer's skid. B's only lookup
       fires and loads its header write, with ``write_last``, into the write stage.
n+1    No read. The skid writes A's row to memory 1, and since the skid holds no header, ``write_accept`` is high
       and B's header is written to memory 16. Both A and B have their last write in memory.
n+2    ``written_valid`` can name only one of entries 1 and 2. The other stays extracting, is never replayed and
       keeps its slots, so the block deadlocks once the slots run out.
=====  =======================================================================================================

B may also be an operation with faulted lanes in memory 0 only. With rule 9, B's write waits one cycle in the write
stage and is written in cycle n+2.

Testbench cases
---------------

Each counterexample and each seeded fault below is a directed case for the testbench:

====  ==============================================================================================  ==================
Case  Stimulus and expected result                                                                    Run
====  ==============================================================================================  ==================
1     Finding 1: a request taken, a core reset alone, a response for that slot with a wrong VMID,     ``core_reset``
      then a new operation. ``IN_FLIGHT`` keeps the bit, ``DROPPED`` counts the response, the new
      operation does not use the slot, and the real answer is dropped later and clears the bit.
2     Finding 2, allowed form: a repeated answer while its slot has nothing in flight is dropped and  ``stale``
      counted.
3     Finding 3: the last write of a two-memory operation meets a replay read, and an operation with  ``burst``
      no faulted lane or with lanes in memory 0 only follows at once. Both operations are replayed.
4     A single-page operation. It is replayed exactly once and its slot loses exactly one reference.  ``latency``
5     A lane joins a slot in the cycle of the response to that slot, and in the cycle before. The     ``joins``
      operation is replayed.
6     ``replay_out_ready`` low for many cycles while other entries are ready. Every beat matches its  ``backpressure``
      operation.
7     Back-to-back single-memory operations on the same memory, and two with headers, under replay    ``burst``
      reads. No row is lost.
8     Late change, DR-9 fault below: lanes join the slot before, in and after the cycle of the first  ``eco_join``
      invalid answer, and while the second request is outstanding. Every operation completes with
      the second answer.
9     Late change: copies of the first invalid answer while the slot is queued again are dropped and  ``eco_stale``
      counted.
10    Late change: a core reset alone while the second request is queued, and while it is in          ``eco_core_reset``
      flight.
11    Late change: invalid twice aborts with status 1, and the next use of the slot requests twice    ``eco_twice``
      again.
====  ==============================================================================================  ==================

Seeded faults
-------------

Each model was run with a known fault, in a copy outside the repository, to show that it is caught. The faults in
the first table were run before the bank rule. The message model faults were run when that model was written, and
the late change's faults in ``pfs_messages_rerequest``. The pipeline faults were run in the configuration named, the
last four on the pipeline model as it was just before the bank rule and the others on the model before the
registered compare and the late ``request_pick`` were added, whose L = 2 configurations reach the same number of
states:

==========================================================  =========  ============================================
Fault                                                       Model      Reported
==========================================================  =========  ============================================
repeat allowed after the slot's next request                message    assertion "answer applied to another
                                                                       request"
orphan bit cleared by any answer, the plan's rule           message    invariant "iommu holds only in-flight
                                                                       requests"
answered slot matched without the seen rule                 message    assertion "join on an answered slot"
pick leaves the entry waiting (DR-2)                        pipeline   invariant "one replay at a time"
no queue search at the response read (DR-1)                 pipeline   assertion "waiter bit lost or stale"
read issued while the read register stays full (DR-4)       pipeline   assertion "read issued against the read
                                                                       rule"
write stage ignores the skid's last write (rule 9)          collide    assertion "two operations finish their
                                                                       writes in one cycle"
incoming register left out of the search                    pipeline   assertion "waiter bit lost or stale"
allocation reads the slot state without the commit          pipeline   assertion "allocated a used slot"
lookup reads the seen vector without the commit             pipeline   invariant "count equals open waiters"
next request pick keeps the slot just loaded                pipeline   invariant "request pick only on a queued
                                                                       slot"
ready vector keeps the entry picked in the cycle before     pipeline   invariant "ready bit only on a waiting
                                                                       entry"
read lands while beat 1 shows and is not taken              pipeline   assertion "read lands against the load
                                                                       rule"
read that finds the register full is not issued again       pipeline   invariant "one replay at a time"
write skid dropped when the write stage frees               collide    invariant "no write lost after the last
                                                                       lookup"
key write not forwarded to the registered compare           single     assertion "slot compared with a stale
                                                                       key"
the same, with the stale compare read as another page       single     assertion "lane missed the slot of its
                                                                       page"
registered compare not masked in a retried lookup           single     assertion "lane matched the slot of
                                                                       another page"
``request_pick`` slot kept in the unit's queued set         pipeline   invariant "request pick only on a queued
                                                                       slot"
first invalid answer left answered for a step (DR-9)        rerequest  invariant "ready only when answered"
every invalid answer requested again, the status ignored    rerequest  invariant "status marks the second
                                                                       request"
in-flight bit kept at the first invalid answer              rerequest  assertion "request for a slot already in
                                                                       flight"
waiters released at the first invalid answer                rerequest  invariant "ready only when answered"
==========================================================  =========  ============================================

The DR-9 fault fails in eleven steps. Operation A, with two lanes on page P, takes slot 1, whose request is taken
and answered invalid. The slot is answered, A's last open page closes and A is ready, and the next step queues the
slot again, so A would complete with the first answer's status. The ``eco_join`` run places lanes around that
answer, and on a copy of the patched RTL with the same fault it fails (Pavlodar-PFS verification, Late change).

Three seeded faults are not caught at these sizes. A lookup that fires while the write skid is full is not reached
(see above). ``write_accept`` without the memory term of DR-3 passes, because with two lane memories two writes to
one memory in consecutive lookups always carry ``write_last`` both, and rule 9 holds the second back. With rule 9
also removed the collide configuration fails with "two operations finish their writes in one cycle".
``waiter_ready`` computed without the incoming writes, as before the restructure, reaches no queue overflow and
fails only on the cover "lookup waits for queue space". A response read that uses the memory row while the slot's
whole write is still queued was not seeded, since no configuration reaches that path.

The faults of the registered compare and of ``request_pick`` fail within a few cycles. Without forwarding, an
operation with lanes 0 and 2 on one page is enough. Lane 0 takes slot 0 in the cycle in which lane 2 moves to the
lookup stage, and in the next cycle lane 2 reads a bit registered from the slot's old key. Without the mask, operation A
with lanes 0 and 2 on page P takes slot 0, which is answered with a failure. Operation B then has lanes 0 and 1 on
page Q and lane 2 on page P. Lane 0 takes slot 1, and lane 2 finds slot 0 answered but not seen and no slot free,
so it stalls as lane 1 moves into the stage. The retried lane 2 then reads the bit registered for lane 1 and joins
slot 1. With the unit's queued set unchanged, slot 0 is loaded into the request register, named in
``request_pick`` in the next cycle and picked again in that same cycle, so the pick holds a requested slot one
cycle later.

Without the check that a joined slot holds the lane's page, the unmasked compare passes every other property,
because the pipeline model follows each lane's slot but not the page to which the slot's answer belongs. Without
the check for a passed-over slot, the fault without forwarding, with the stale compare read as another page, fails
with "two slots match one lane".

The faults of the bank rule were run on the models of commit f7c0caa, in copies outside the repository. The message
model faults were run in ``pfs_messages``:

==========================================================  =========  ============================================
Fault                                                       Model      Reported
==========================================================  =========  ============================================
retire without the other-bank check                         message    assertion "slot retires with its other
                                                                       bank in use"
retire without the seen check                               message    invariant "slot retired while the
                                                                       operation in lookup uses it"
release from the present bank, not the recorded one         message    assertion "bank references go negative"
a slot taken resets the status of its earlier bank          message    invariant "lane use keeps its status"
retire without the other-bank check                         pipeline   assertion "slot retires with its other
                                                                       bank in use"
retire without the seen check                               single     assertion "slot retires while the
                                                                       operation in lookup uses it"
release in the slot's present bank, not the rows' bank      pipeline   assertion "bank references go negative"
a slot taken in its retire cycle writes the status of the   pipeline   invariant "lane use keeps its status"
bank it leaves
==========================================================  =========  ============================================

The message model faults failed within 8 to 16 steps, and the pipeline faults within 11 to 17 steps, which count
the clock edges and the operations presented. With two page keys, ``pfs_pipeline`` without the seen check failed
only on the cover "lanes moved behind a stalled lookup". At L = 2 an operation has at most two lookups in
consecutive cycles unless one stalls, and a slot is answered no earlier than the sixth cycle after the lookup that
took it (its answer is accepted at the earliest in the fifth), so at that size no slot that the operation in lookup
used was answered and free to retire while its lookups lasted. At L = 1 an operation has up to three lookups, and
the fault failed in 11 steps.

The faults of the retire and of the compare mask were run again on the register form, with three page keys and the
limit of two pages an operation, in copies outside the repository:

==========================================================  =========  ===========================  =====  =======
Fault                                                       Model      Reported                     Steps  States
==========================================================  =========  ===========================  =====  =======
retire without the slots of the last lookup                 pipeline   assertion "slot falls free   11     21,355
                                                                       with a reference gain
                                                                       pending"
retire without the seen check                               pipeline   assertion "slot retires      11     22,629
                                                                       while the operation in
                                                                       lookup uses it"
retire without the seen check                               single     the same                     11     20,742
retire without the other-bank check                         pipeline   assertion "slot retires      17     194,059
                                                                       with its other bank in use"
registered compare not masked in a retried lookup           single     assertion "lane matched the  8      3,533
                                                                       slot of another page"
==========================================================  =========  ===========================  =====  =======

With the third key, ``pfs_pipeline`` also catches the fault without the seen check. Operation A takes both slots for
pages P and Q in one lookup. Operation B's first lookup joins slot 0 for page P, and its second lookup, on page R,
stalls. When slot 0 is answered, the faulty copy retires it while B still uses it.

Without the slots of the last lookup, operation A takes slot 0 for page P, and operation B's second lookup joins
slot 0 in the cycle in which its answer is accepted. In the next cycle the slot retires and falls free with B's
reference gain still pending.

With two page keys, ``pfs_pipeline_single`` had not reached a retried lane whose stage holds the page of a usable slot
since the bank rule, so the cover for the mask of the registered compare was missed and the fault "registered
compare not masked in a retried lookup" was not caught. With the third key, operation A takes slot 0 for page P, and
operation B's lane 0 takes slot 1 for page Q. B's lane 2, on page R, then stalls while lane 1, also on page Q, moves
behind it, and the retried lane 2 reads the compare bit registered for lane 1, which matches slot 1.

Results
-------

The pipeline figures of the register form are from one run of ``model/murphi/run.sh pfs_pipeline
pfs_pipeline_single pfs_pipeline_collide`` with ``MODEL_THREADS=2`` and ``MODEL_TIME_LIMIT=3600``, which took
36 min 2 s in all with generation and compilation, on a shared machine. All three configurations
passed with no error and every cover hit. The largest checker held 375 MB (maximum resident set size, measured
with ``/usr/bin/time -v`` around the run). The liveness proof runs on one thread and takes most of the time of
``pfs_pipeline`` and ``pfs_pipeline_single``:

==============================  ==========  ============  ===============  ==========  ======
Model                           States      Rules fired   Exploration (s)  Total (s)   Result
==============================  ==========  ============  ===============  ==========  ======
``pfs_pipeline``                3,427,715   10,458,913    290              991         pass
``pfs_pipeline_collide``        1,699,924   4,542,383     119              119         pass
``pfs_pipeline_single``         3,416,463   10,260,662    291              1,012       pass
==============================  ==========  ============  ===============  ==========  ======

The message model has not changed since commit f7c0caa and was not run again. Its figures are those of that commit's
run below.

Before the third page key, the register form was run with two keys, ``pfs_pipeline`` with one thread and
``pfs_pipeline_single`` with two. Both stopped after the exploration on covers that were not hit, so their liveness
proofs did not run:

==============================  ==========  ============  ==========  ==============================================
Model                           States      Rules fired   Time (s)    Covers not hit
==============================  ==========  ============  ==========  ==============================================
``pfs_pipeline``                2,885,313   7,950,713     317         "retire waits for a lookup that did not fire",
                                                                      "retire waits for the seen vector", "lanes
                                                                      moved behind a stalled lookup"
``pfs_pipeline_single``         2,807,633   7,653,082     161         "retried lane with its stage's page in a
                                                                      usable slot", "lanes moved behind a stalled
                                                                      lookup", "retried lane takes a slot for the
                                                                      stage's page"
==============================  ==========  ============  ==========  ==============================================

With two keys the register form has fewer states than the earlier terms (2,885,313 against 6,319,766 in
``pfs_pipeline``). It no longer keeps an operation's seen bits after its last commit, and an answered slot that the
operation saw can retire in the cycle after that commit instead of waiting for the next operation's first lookup. No
run separated the two effects. ``pfs_pipeline_collide``, which keeps two keys, went from 5,134,292 to 1,699,924 states.

The figures of the earlier terms are from one run of ``model/murphi/run.sh`` with four threads and
``MODEL_TIME_LIMIT=3600`` on the models of commit f7c0caa, which took 57 min 23 s in all with generation and
compilation, on a shared machine. Four configurations passed with no error and every cover hit.
``pfs_pipeline_single`` failed on the cover "retried lane with its stage's page in a usable slot" (see Seeded
faults), and since the checker stops at a cover that is not hit, its liveness proof did not run. A copy of the file
in which that one cover is true, outside the repository, passed in the same configuration with the liveness proof in
1,244 s, so the configuration's other properties held.

==============================  ==========  ============  ==========  ===============================
Model                           States      Rules fired   Time (s)    Result
==============================  ==========  ============  ==========  ===============================
``pfs_messages``                4,085,844   25,949,108    257         pass
``pfs_messages_rerequest``      23,906,908  151,310,276   1,643       pass
``pfs_pipeline``                6,319,766   16,726,376    1,058       pass
``pfs_pipeline_collide``        5,134,292   14,203,060    212         pass
``pfs_pipeline_single``         7,041,563   18,548,162    205         fail, cover not hit
==============================  ==========  ============  ==========  ===============================

In that run the liveness proof took most of the time of ``pfs_messages``, ``pfs_messages_rerequest`` and
``pfs_pipeline``, whose exploration before it took 89 s, 558 s and 181 s. With the former limit of 300 s,
``pfs_messages_rerequest`` and ``pfs_pipeline`` would not finish, and ``pfs_messages`` would finish with 43 s to
spare. Before the bank rule, one run of ``make model`` took 12 min 11 s, and every configuration passed:

==============================  ==========  ============  ==========
Model                           States      Rules fired   Time (s)
==============================  ==========  ============  ==========
``pfs_messages``                520,020     3,454,004     50
``pfs_messages_rerequest``      1,469,308   9,652,596     160
``pfs_pipeline``                642,758     1,620,651     175
``pfs_pipeline_collide``        1,075,922   2,858,356     49
``pfs_pipeline_single``         745,635     1,857,056     190
==============================  ==========  ============  ==========

The growth comes from the retire itself. A slot is free again while the operations that used it wait for replay,
so the next operation's lookups, requests and waiter writes now overlap the replay of the one before, where they used
to wait for a free slot. A copy of ``pfs_pipeline`` whose slots never retire reaches 857,418 states.

Before the bank rule, ``pfs_pipeline`` and ``pfs_pipeline_collide`` reached the same states and fired the same rules
as before the late ``request_pick`` was modelled. In the cycle in which ``request_pick`` names a slot, the slot is
queued where it was requested before, and no other part of the model tells the two apart then, because a lane joins
either and no answer can arrive before the request is taken. The registered compare exists only at L = 1.

When the pipeline model was rewritten for the restructured RTL, it had fewer states than its earlier version
(527,021 against 917,386 in ``pfs_pipeline``) although it held more registers, because a waiter row is undefined
once read. Without that, it had 1,009,871 states.
