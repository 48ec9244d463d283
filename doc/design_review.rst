Pavlodar-PFS design review
==========================

The plan was reviewed against the requirements before design work began. Each finding below was shown with a
concrete failing case, and the plan was corrected without easing a requirement. The last column names the bench run,
model property or flow report that covers the finding. Bench runs are listed in the verification plan.

Findings of the first review
----------------------------

=====  ==========================================================  ========  ===========================================================  =====================================
Id     Failing case                                                Severity  Fix or reason for none                                       Covered by
=====  ==========================================================  ========  ===========================================================  =====================================
DR-1   At L = 2 an operation with 16 new pages sends two waiter    critical  Waiter write queue of 64(L-1)/L^2 places drained one a       RUNS_DR1
       writes a cycle to one register file with one write port;              cycle, extractor stall when full, whole-row write for a
       a write issued just before the response read is missed,               newly taken slot, queue search at the response read with
       and a reused slot's row still holds its earlier waiters.              direct decrements.
DR-2   A picked entry is still ready two cycles later, so it is   critical  Entry state, a pick moves the entry to replaying and the     every run (exactly-once scoreboard);
       read and replayed twice and its slots lose two                        round-robin pointer past it.                                 pipeline model
       references.
DR-3   Two lane rows from one lookup, or rows of two operations   high      The extractor works by memory, the skid holds L/2 lane rows  RUNS_DR3
       for one memory in consecutive cycles, meet in a one-row               and the header, and a row for a memory that the skid holds
       skid.                                                                 stalls the extractor.
DR-4   The next replay read overwrites lanes 16 to 31 while beat   high      A read is issued only when the read register is empty or    RUNS_DR4
       0 waits for ``replay_out_ready``.                                     emptied in that cycle.
DR-5   After a core reset alone an old answer resolves a new page  high      In-flight vector kept through a core reset alone, slots     RUNS_DR5
       in a reused slot.                                                     with a request in flight are not taken, stale answers are
                                                                             dropped and counted.
DR-6   A core reset between the two beats makes every later       high      ``*_last`` marks the second beat, and after a reset the      RUNS_DR6
       operation straddle two transfers.                                     intake discards second beats until a first beat.
DR-7   An AXI reset alone changes the engine number under live    high      Registers held in the core domain, an AXI reset alone       RUNS_DR7
       traffic.                                                              resets only the slave.
DR-8   A user and a supervisor access to one page share a slot     high      Privilege and access type are part of the slot key and are   RUNS_DR8
       and one answer.                                                       stored in the slot.
DR-9   The late change leaves a slot answered-invalid for a cycle  medium    The first invalid answer moves the slot straight back to     late change bench (not built yet)
       in which a join aborts a lane.                                        queued.
DR-10  Round-robin replay is not age order.                        medium    Replay order between operations is free, stated in the      scoreboard accepts any order
                                                                             interface.
DR-11  Hold on some 3,000 memory inputs at five buffers a pin.     medium    Memories clocked ahead of their writing registers, delay     hold-cell count in runs/ (not run yet)
                                                                             cells for the rest, aim at 3,000 hold cells.
DR-12  The flop estimate left out skids and vectors.               low       Estimates corrected, outline derived at RTL freeze.         first synthesis counts in runs/
DR-13  The size bar admits 1.5 times 100,000 cells.                medium    No change: the bar is a ceiling, the planned size is        first synthesis counts in runs/
                                                                             tracked against 50,000.
=====  ==========================================================  ========  ===========================================================  =====================================
