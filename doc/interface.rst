Pavlodar-PFS interface
======================

Pavlodar-PFS holds vector memory operations whose address translation missed, asks the IOMMU once for each distinct
missing page, and then either resends the faulted lanes of each operation or reports a precise abort to the compute
unit. This document specifies what is seen at the ports and registers. Cycle counts are in ``clk`` cycles unless a
clock is named.

Parameters
----------

=================  =========  ==================================================================
Name               Value      Meaning
=================  =========  ==================================================================
``LOOKUP_LANES``   1          lanes looked up per cycle (L); 1, 2 or 4
=================  =========  ==================================================================

The value is fixed for the design. The operation buffer holds 256 operations (entries), the page table holds 32
pages (slots), and an operation has 32 lanes.

Ports
-----

Every output is driven from a register, and every input goes to logic on the clock named in the table.

====================  ======  ===  =====  ==========================================================
Port                  Width   Dir  Clock  Function
====================  ======  ===  =====  ==========================================================
``clk``               1       in          core clock, 1.0 GHz
``aclk``              1       in          AXI4-Lite clock, 500 MHz, rising edges aligned with ``clk``
``rst_n``             1       in          core reset, active low, asynchronous at the pin
``aresetn``           1       in          AXI reset, active low, asynchronous at the pin
``fault_in_valid``    1       in   clk    beat valid
``fault_in_ready``    1       out  clk    beat accepted when high with ``fault_in_valid``
``fault_in_last``     1       in   clk    marks the second beat of an operation
``fault_in_data``     832     in   clk    beat, see `Operation beats`_
``replay_out_valid``  1       out  clk    beat valid
``replay_out_ready``  1       in   clk    beat taken when high with ``replay_out_valid``
``replay_out_last``   1       out  clk    marks the second beat
``replay_out_data``   832     out  clk    beat, see `Operation beats`_
``notify_valid``      1       out  clk    one-cycle abort report, no back-pressure
``notify_data``       64      out  clk    see `Notify word`_
``page_req_valid``    1       out  clk    page request valid
``page_req_ready``    1       in   clk    request taken when high with ``page_req_valid``
``page_req_data``     56      out  clk    see `Page request`_
``page_rsp_valid``    1       in   clk    page response valid, no back-pressure
``page_rsp_data``     16      in   clk    see `Page response`_
``s_axi_*``                        aclk   AXI4-Lite slave, see `Registers`_
``return_bus_in``     576     in   clk    neighbour's return bus, west edge
``return_bus_out``    576     out  clk    the same bus two cycles later, east edge
``scan_en``           1       in   both   scan shift enable
``scan_in``           24      in   both   scan chain inputs
``scan_out``          24      out  both   scan chain outputs
====================  ======  ===  =====  ==========================================================

The AXI4-Lite port has ``s_axi_awaddr`` (12), ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata`` (32),
``s_axi_wstrb`` (4), ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp`` (2), ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr`` (12), ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata`` (32), ``s_axi_rresp`` (2),
``s_axi_rvalid`` and ``s_axi_rready``. There is no AxPROT.

The scan ports serve only in test. In functional mode ``scan_en`` is low. Chains 0 to 22 hold ``clk`` registers,
and chain 23 holds the ``aclk`` registers. Before scan insertion ``scan_out`` is tied low.

Handshakes
----------

``fault_in``, ``replay_out`` and ``page_req`` are valid/ready interfaces. A transfer happens in a cycle where valid
and ready are both high. Once valid is raised, the sender holds valid and data unchanged until the transfer. The
block never lowers ``replay_out_valid`` or ``page_req_valid`` before the transfer, except during a core reset. The
block's ``fault_in_ready`` and ``page_req_valid`` do not depend combinationally on the other side's valid or ready.
``replay_out_data`` can change while ``replay_out_valid`` is low and has no meaning then.

``notify_valid`` and ``page_rsp_valid`` are high for one cycle for each word, and there is no ready.

Operation beats
---------------

An operation is two beats on ``fault_in``, the first with ``fault_in_last`` low and the second with it high. A
replay is two beats on ``replay_out`` in the same layout. Lane *i* has a 48-bit virtual address. The page of a lane
is the virtual page number ``VA[47:12]`` (36 bits).

=============  ===========================================  ===========================================
Bits           Beat 0                                       Beat 1
=============  ===========================================  ===========================================
48k+47:48k     address of lane k (k = 0 to 15)              address of lane k+16 (k = 0 to 15)
799:768        active lane mask                             see the next table
831:800        faulted lane mask (replay mask on replay)    see the next table
=============  ===========================================  ===========================================

Beat 1 bits 831:768:

=========  ==========  ==========================================================
Bits       Field       Meaning
=========  ==========  ==========================================================
783:768    tag         operation tag, returned on replay and notify
791:784    VMID        virtual machine identifier
794:792    access      0 read, 1 write, 2 atomic; other values are kept as given
795        privilege   1 for a supervisor access
831:796    descriptor  36 bits that the block returns unchanged on replay
=========  ==========  ==========================================================

A lane is faulted when its bit is set in both the active and the faulted mask. Only faulted lanes are looked up. The
page key of a faulted lane is (page number, VMID, access, privilege). Two lanes of one operation on the same key
share one page request and one answer.

A replay carries the active mask unchanged and, in place of the faulted mask, the replay mask: the faulted lanes
whose page was answered with success. Lane address fields of lanes that are not in the replay mask read as zero.
Beat 1 carries the tag, VMID, access, privilege and descriptor of the operation unchanged.

An operation with no faulted lane is replayed with an empty replay mask and sends no page request.

Page request
------------

==========  ==========  ===========================================================
Bits        Field       Meaning
==========  ==========  ===========================================================
35:0        VPN         page number
43:36       VMID
48:44       slot        page table slot, echoed by the response
51:49       access      as in the operation
52          privilege   as in the operation
55:53       engine      ``CTRL.ENGINE``
==========  ==========  ===========================================================

Page response
-------------

==========  ==========  ==========================================================
Bits        Field       Meaning
==========  ==========  ==========================================================
4:0         slot        slot of the request answered
7:5         status      0 success, 1 invalid request, 2 failure; 3 to 7 are taken as failure
15:8        VMID        echoed from the request
==========  ==========  ==========================================================

A response is accepted when its slot has a request that the IOMMU took and has not answered (its bit is set in the
in-flight vector), the slot still holds that request, and the VMID matches. Every other response is dropped and
counted in ``DROPPED``. A dropped response for a slot whose in-flight bit is set but whose request was lost to a core
reset clears that bit when its VMID matches the lost request's. A dropped response with a wrong VMID changes nothing
else. The IOMMU must answer each request exactly once, because a repeated answer that arrives after the slot has
been reused and requested again cannot be told from the new answer. The response register and the
in-flight vector are outside the core reset, so a response that arrives during a core reset alone still clears its
slot's in-flight bit when its VMID matches, without being counted.

Notify word
-----------

==========  ==============  ==============================================================
Bits        Field           Meaning
==========  ==============  ==============================================================
15:0        tag             tag of the aborted operation
47:16       abort mask      faulted lanes whose page was not answered with success
50:48       status          status of the lowest-numbered aborting lane, as the IOMMU gave it
55:51       lane            number of that lane
63:56       VMID            VMID of the operation
==========  ==============  ==============================================================

Normal operation
----------------

After reset software writes ``CTRL`` with ``ENABLE`` set and the engine number. The block then accepts operations.

An operation is accepted into one of two staging buffers and takes a free entry. Its faulted lanes are looked up in
the page table, L lanes a cycle. A lane whose key matches no usable slot takes a free slot in the same cycle, and
the slot's page request is queued. A later lane on the same key, in the same cycle or later, uses that slot. Page
requests leave one a cycle, round-robin over the queued slots, and the order of requests for pages that wait together
is free. With nothing else in the block, the request for a page of an operation's first lookup cycle is valid in the
seventh cycle after the operation's first beat is taken.

A buffer is released in the cycle after its operation's last lanes move on to the lookup. While a lookup waits for
a free slot, up to two more operations can stand behind it in the extractor, so the block can accept up to two
operations more than its two buffers before ``fault_in_ready`` falls.

When every page of an operation has been answered, the operation is replayed or aborted, exactly once:

- If every faulted lane's page was answered with success, both replay beats are sent with the replay mask.
- Otherwise no beat is sent, and one notify word reports the abort. ``replay_out`` carries nothing for it.

The entry is then free, and each slot use that the operation referred to loses one reference. A slot holds its
present use and, beside it, at most one earlier use that is answered and still referred to. Once the present use is
answered and its request is not in flight, the slot is free when no operation refers to that use. It is also free,
with the use kept as the slot's earlier one, when operations still refer to the use, the slot holds no earlier use,
and the operation now being looked up has not used the slot. A lookup can take a slot in the cycle in which it
becomes free this way. The operations of a kept use read its answer at replay.

Throughput and latency
----------------------

=====================================  ==============================================================
Quantity                               Value
=====================================  ==============================================================
check-point rate                       one operation every 32/L cycles, for operations of at most 32/L distinct new or pending pages
replay rate                            one operation every 2 cycles while ``replay_out_ready`` is high
response to first replay beat          9 cycles without contention, from the cycle of ``page_rsp_valid`` to the cycle in which beat 0 is valid
response to notify word                10 cycles without contention, from the cycle of ``page_rsp_valid`` to the cycle of ``notify_valid``
page requests                          one a cycle
=====================================  ==============================================================

Entries and completion order
----------------------------

An accepted operation holds one of the 256 entries, numbered 0 to 255, from its first beat until it completes.
Entries are taken lowest first. The entry for a first beat is chosen in the cycle in which the first beat before it
is taken, as the lowest-numbered entry that is free in that cycle other than the one then taken. After a core reset,
or when no entry is free in that cycle, it is the lowest entry free in the first cycle that has one, and it is offered
from the second cycle after that one. Once every entry is in use, ``fault_in_ready`` therefore rises, with ``ENABLE``
set and a staging buffer free, in the second cycle after an entry becomes free. An entry is free again from the cycle
after its first replay beat is first valid, or from the cycle of its notify word.

An operation is ready once its lanes are stored in the operation buffer and every one of its pages has been answered.
It counts as stored from the third cycle after its last lookup cycle. Replay reads of the operation buffer in the
cycles between can hold its writes back, to the sixth cycle at most. Operations that are stored and wait only on one
page become ready in the same cycle when it is answered. Ready operations are picked one at a time, round-robin by
entry. The next one picked is the ready operation with the lowest entry above the entry picked last, or, if there is
none, the ready operation with the lowest entry, and after a core reset the search starts at entry 0. Operations
complete, by a first replay beat or a notify word, in the order in which they are picked, and never two in one cycle.
A replay completes in the first cycle in which its beat 0 is valid. ``notify_valid`` is never high in the first valid
cycle of another operation's beat 0, and two notify words are at least two cycles apart. After an abort, the operation
picked next therefore completes at the earliest by a first beat in the cycle after the notify word, or by its own
notify word in the second cycle after it.

Where requests meet
-------------------

================================================  ==============================================================================
Case                                              Outcome
================================================  ==============================================================================
two lanes of one cycle on one new key             the first in lane order takes a free slot, the other uses it; one request
a lane on the key of a pending slot               joins the slot; one reference and one waiter per operation and slot
a lane on the key of an answered slot that its    uses the answer
own operation already refers to
a lane on the key of an answered slot that its    takes a new slot, and a new request is sent
operation does not refer to
same page, other access type or privilege         a different key, so a separate slot and request
a join in the cycle of a response to that slot    a lookup before the slot is marked answered waits for the answer, a later one
                                                  uses it; no waiter is lost or counted twice
slot reuse                                        a slot is reused only when free; its earlier waiters never count for the new page
no free slot                                      lookup stalls until a slot is free
no free entry, or both staging buffers full       ``fault_in_ready`` is low
response for a slot with nothing in flight        dropped and counted (stale or duplicate answer)
response with a wrong VMID                        dropped and counted, the request stays outstanding
replay order between operations                   round-robin by entry, see `Entries and completion order`_; each
                                                  operation's two beats are consecutive on ``replay_out``
notify and replay of different operations         in pick order, one completion a cycle, see `Entries and completion order`_
read and write of one memory in one cycle         the read goes first and the write waits, while the next lookup can go ahead,
                                                  and only timing is seen at the ports
================================================  ==============================================================================

The compute unit keeps same-address order between operations itself, since operations complete in round-robin order
of entry, not in the order in which they were taken.
The translation unit must accept ``replay_out`` within a bounded time even while ``fault_in_ready`` is low, for
example by reserving buffering for replayed operations. The block frees entries only by replay or abort, so an
operation source that waits for ``fault_in_ready`` before it takes replays can deadlock with it.

Resets and enable
-----------------

Both resets are asserted asynchronously at the pins and are synchronised inside, so a reset acts two cycles of its
clock after the pin falls and ends two cycles after it rises. The clocks run during reset. Each reset pin must be
held low for at least four cycles of its own clock, and both resets together means both pins low at once for at least
four ``aclk`` cycles.

``CTRL.ENABLE`` gates ``fault_in_ready``, ``page_req_valid``, ``replay_out_valid`` and ``notify_valid``. With it
clear, no operation, page request, replay or notify starts, operations that are held stay held, and page responses
are still taken. A page request or replay already offered stays offered until it is taken, and beat 1 of a replay
follows its beat 0 while ``ENABLE`` is clear. An operation whose first beat was accepted always has its second beat
accepted.

=========================  =========================================================================================
Event                      Outcome
=========================  =========================================================================================
core reset alone           every operation, entry, slot and queued request is discarded, the registers return to
                           their reset values (``ENABLE`` clear), ``fault_in_ready``, ``page_req_valid``,
                           ``replay_out_valid`` and ``notify_valid`` are low from the reset until ``ENABLE`` is set.
                           The in-flight vector is kept, so a slot is not reused until its old request is answered.
                           AXI4-Lite ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low during the
                           core reset (from at most one ``clk`` cycle after it acts), and an access accepted then or
                           before it and not yet completed ends with SLVERR. After the reset the intake
                           discards beats with ``fault_in_last`` set until it sees a first beat.
AXI reset alone            the slave returns to idle, its ready outputs are low during the reset, and any response
                           not yet given is lost. The core and the registers are unaffected.
both resets together       as a core reset, and the in-flight vector is cleared as well
=========================  =========================================================================================

An access on either port in the first cycle after its reset ends is accepted if the block is enabled (fault in) or
idle (AXI4-Lite). Operations lost to a core reset are the compute unit's to recover.

Before setting ``ENABLE`` after both resets, software must make sure that the IOMMU has answered or cancelled every
request of this engine, because the cleared in-flight vector would let an old answer be taken for a new page in the
same slot. After a core reset alone, software can clear in-flight bits in ``IN_FLIGHT`` once it knows that the IOMMU
has dropped those requests.

Registers
---------

The AXI4-Lite slave takes one access at a time. A write is accepted when both ``s_axi_awvalid`` and ``s_axi_wvalid``
are high, with ``s_axi_awready`` and ``s_axi_wready`` high together for one cycle. When a write and a read are
offered together the write goes first. A write takes effect in the first ``clk`` cycle after its handshake, before
``s_axi_bvalid`` rises. Addresses are byte addresses of 32-bit words, and bits 1:0 are ignored. A write honours
``s_axi_wstrb``, except that any write to ``DROPPED`` clears it. A write to any other read-only register answers
OKAY and changes nothing. An address not in the table answers SLVERR, reads as zero and writes nothing. The
registers are held in the core domain.

=======  ============  ======  =============================================================================
Offset   Name          Access  Fields
=======  ============  ======  =============================================================================
0x000    CTRL          RW      bit 0 ``ENABLE`` (reset 0), bits 6:4 ``ENGINE`` (reset 0), other bits read 0
0x004    STATUS        RO      bits 8:0 entries in use (0 to 256), bits 22:16 slot uses (0 to 64), which are the
                               queued, requested or answered present uses and the kept earlier uses. A slot held
                               only by the in-flight bit of a lost request is not counted.
0x008    IN_FLIGHT     W1C     bit s is set while slot s has a request that the IOMMU took and has not answered
0x00C    DROPPED       RO      dropped responses, 32 bits, wraps; any write clears it
0x010    REPLAYED      RO      operations replayed since reset, 32 bits, wraps
0x014    ABORTED       RO      operations aborted since reset, 32 bits, wraps
0x018    CONFIG        RO      bits 2:0 ``LOOKUP_LANES``
=======  ============  ======  =============================================================================

The counts follow the events at the ports by a fixed number of ``clk`` cycles:

=================================  =========================================  ==============================
Count                              Event                                      Held in the register from
=================================  =========================================  ==============================
``STATUS`` entries in use, up      first beat taken                           the third cycle after
``STATUS`` entries in use, down    entry free again                           the same cycle
``DROPPED``                        ``page_rsp_valid`` of a dropped response   the third cycle after
``REPLAYED``                       first replay beat first valid              the second cycle after
``ABORTED``                        ``notify_valid``                           the second cycle after
=================================  =========================================  ==============================

A drop that is counted in the cycle in which a write to ``DROPPED`` takes effect is kept, so the count restarts at
one. Clearing an in-flight bit while the IOMMU still holds that request leaves the slot waiting for an answer that
will be dropped.

Return bus
----------

``return_bus_out`` equals ``return_bus_in`` delayed by exactly two ``clk`` cycles. The bus is not reset.

Late change: second request after an invalid answer
---------------------------------------------------

The late change is carried by the ECO level of the block only. The frozen design stays as the sections above
specify, and at the ECO level they hold wherever this section does not say otherwise. The change adds no field to
the page request, the page response, the notify word or the registers. It uses the existing 3-bit status of each
slot.

An answer with status 1 (invalid request) to the first request of a slot is not used. The slot requests the same
page again, with the same request word (``CTRL.ENGINE`` as it is when the second request is loaded), and its
operations keep waiting. The answer to the second request is the slot's answer, whatever its status. Its lanes are
replayed on success and aborted otherwise, and the notify word carries the status of the second answer. Statuses 0
and 2 to 7 in a first answer are final, as in the frozen design.

Slot states
~~~~~~~~~~~

A slot's status is set to success when the slot is taken and is written by every accepted answer. While the slot is
queued or requested, it therefore tells the first request from the second:

=========  ============  ==================================================================
State      Status        Meaning
=========  ============  ==================================================================
free                     no page
queued     0 (success)   first request waits to be loaded
requested  0 (success)   first request loaded or taken, not yet answered
queued     1 (invalid)   first answer invalid, second request waits to be loaded
requested  1 (invalid)   second request loaded or taken, not yet answered
answered   as answered   final answer, used by the slot's lanes
=========  ============  ==================================================================

A slot use runs from the lookup that takes a free slot until its last reference is released. It sends at most two
requests, and the second only after an accepted invalid answer to the first. A slot whose second answer is invalid
is answered, never queued a third time.

First invalid answer
~~~~~~~~~~~~~~~~~~~~

A first answer is accepted under the rules of `Page response`_. When it is invalid, the slot moves from requested
straight back to queued at the edge at which any other accepted answer would make it answered (stage 1 of the
pipeline in the implementation plan). The slot is never answered with the first status, so no lookup sees it
answered and no operation completes on it. Its waiters are kept, and the in-flight bit is cleared. The answer is not
counted in ``DROPPED``, and ``STATUS`` still counts the slot use.

With ``ENABLE`` set and ``page_req_ready`` high, the second request is valid on ``page_req`` at the earliest in the
fifth cycle after the cycle in which the first answer has ``page_rsp_valid`` high. It joins the round-robin over the
queued slots like a newly taken slot, and its order against the other queued requests is free. In the second cycle
after the first answer's ``page_rsp_valid``, a lookup whose lane needs a new slot waits one cycle. This is seen only
as timing. A stream without invalid answers keeps the check-point rate, and each first invalid answer can delay one
lookup by a cycle.

Second answer
~~~~~~~~~~~~~

The second answer is the first answer for the slot that is accepted after the second request was taken, under the
same rules as any answer: the in-flight bit is set, the slot holds that request, and the VMID matches. The response
to replay latency of `Throughput and latency`_ counts from the second answer. The slot's bit in ``IN_FLIGHT`` is
clear from the first invalid answer until the second request is taken.

Meeting cases
~~~~~~~~~~~~~

====================================================  ======================================================================
Case                                                  Outcome
====================================================  ======================================================================
a lane on the slot's key in the cycle of the first    joins the slot (one reference and one waiter per operation), as for any
invalid answer, or while the second request is        queued or requested slot, and gets the second answer. A lane of an
queued or outstanding                                 operation that already refers to the slot uses it without a new
                                                      reference
copy of the first answer, or a stale answer, before   dropped and counted, because the slot has nothing in flight
the second request is taken
wrong VMID while the second request is outstanding    dropped and counted, the request stays outstanding
copy of the first answer after the second request is  accepted as the second answer, so the rule that the IOMMU answers each
taken                                                 request exactly once covers it
first invalid answer while ``ENABLE`` is clear        accepted, the slot is queued again, and the second request starts once
                                                      ``ENABLE`` is set
``page_req_ready`` low                                the second request waits in the queue, with the handshake rules of
                                                      `Handshakes`_
every slot in use, lookup stalled for a free slot     the second request uses its own slot and still leaves, and the lookup
                                                      keeps waiting until a slot is free
core reset alone, second request queued               the slot and its operations are discarded, and the slot is free at once
                                                      since its in-flight bit is already clear
core reset alone, second request taken                the in-flight bit is kept, and its answer is dropped, counted and
                                                      clears the bit when its VMID matches, as for any lost request
both resets together                                  as a core reset, and the in-flight vector is cleared
the page faulted again after the slot is free         a new slot use, which can again request its page twice
====================================================  ======================================================================
