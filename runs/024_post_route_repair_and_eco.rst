Run 024: timing repair on the routed database, and the ECO's netlist proved
===========================================================================

Run 024 takes run 023's routed database (commit ``a61ca80``: RTL and flow of ``0c51285``, supply grid of
``dca533d``) through the new repair stage, ``make repair THREADS=8`` (``flow/repair.tcl``), which writes
``5_2_repair.odb`` between the route and final stages. Beside it, the physical ECO ran on run 023's final database.
The stages before the repair were not run again: their input stamps in run 023's build folder show that no input
changed. Figures below come from the stage's log and the analysis scripts of this run; ps at SS unless named.

What run 023 left
-----------------

Sign-off's slack check on run 023's final database failed setup by 174.7 ps at SS over 1,428 endpoints, and hold
by 10.8, 20.4 and 31.6 ps at SS, TT and FF. The flow's own extraction reads the same -174.7 ps. Grouped by
endpoint (this run's analysis script on run 023's final database, functional mode):

============================================================  ==========  =========
Endpoints                                                     Count       Worst ps
============================================================  ==========  =========
replay-buffer memories, write data                            405         -174.7
waiter register files, write mask and data                    218         -125.1
waiter tracker ``open_pages`` registers                       186         -114.0
replay-engine read-slice status registers                     56          -110.9
replay-buffer memories, address                               27          -110.8
replay-engine ``row_q`` registers                             375         -38.2
others (42 groups)                                            161         -109.3
============================================================  ==========  =========

The worst paths are not long in logic but slow in their cells: an ``AND4x1`` driving 13 loads at 435 ps of slew,
an ``INVx1`` into 17.7 fF, a ``BUFx2`` taking 430 ps behind a memory output pin. The memories are clocked about
115 ps ahead of the registers that write them (the tree stage's choice, for hold at their inputs and for their read
paths). Moving a memory's clock does not help on its own: for replay-buffer memory 8 the write paths miss setup
by 174.7 ps at SS while its inputs hold by only 26.0 ps at FF, and memory 2's read paths miss by 110.9 ps.

The repair stage
----------------

The stage reads ``5_route.odb`` with the route stage's SPEF at SS, TT and FF, repairs setup in functional mode
(``scan_en`` low) and hold in both modes, legalises the changed cells with every other cell locked, takes the
wires off every net whose pins changed or that touches a changed cell or a cell beside one, routes those nets
globally and then in detail, and extracts again. Each form below was run and read before the next:

- a: the saved guides loaded first (``global_route -start_incremental``), every move of the resizer. It stopped
  with RSZ-0074 at its 20th move (WNS -119.1 ps): it rebuilds a changed net from its global route, and the guides
  that the detailed router saved do not reach every pin of some nets.
- b: as a, without buffering and cloning. The same stop at the same move.
- c: the repair before any global route. A crash (SIGSEGV in ``GlobalRouter::addDirtyNet``) on the first
  threshold-voltage swap.
- d and e: the resizer's parasitics set to placement estimates (``estimate_parasitics -placement`` before the SPEF,
  or ``est::set_parasitics_src placement`` after it). The same crash: the resizer reports each change to the global
  router whatever its own source.
- f: ``global_route`` first, which routes no net that has wires (0 here, in 20 seconds), then every move. RSZ-0074
  again at move 20; hold repaired; the detailed router's first pass at 30% after 10.4 minutes with 1,705
  violations (33.8 GB). Stopped, to leave memory to the ECO's router.
- g: f with sizing, threshold-voltage and pin swaps only, and a setup margin of 20 ps. Setup from -174.7 to +10.4 ps
  on the resizer's parasitics in 6.2 minutes; detailed routing stopped after 25 minutes with DRT-1231 (below).
- h: g, with the nets of cells beside changed cells routed again and a new round after DRT-1231. The repair gave
  the same figures as g; 3,544 cells beside changed ones had their nets routed again. The detailed router's
  first pass ended with 56,364 violations after 46.7 minutes (peak 47.8 GB at 8 threads), against 61,679 for
  run 023's route from the global route. It was stopped early in its second pass, since the passes after it would
  not end in the session.

A probe between f and g took the wires off the 5,174 nets of the failing paths and routed them globally, so that
the resizer could rebuild them: the design then read -24.2 ps on global-route estimates against -174.7 ps
extracted, so a repair on them would have judged its work on figures 150 ps too kind. It was not taken.

Form g's repair (from the stage log):

- setup: 2,069 endpoints within the 20 ps margin at the start; 1,124 cells resized (236 to a stronger size, 888 to
  a faster threshold voltage) and 68 pin swaps; WNS +10.4 ps with 37 endpoints still inside the margin, on the
  extracted parasitics of unchanged nets and global-route estimates of changed ones. The resizer's
  ``Unable to repair all setup violations`` refers to the margin.
- hold, functional mode: 1,086 endpoints within the 5 ps margin; TNS -4,680 to -186 ps with 20 buffers and 8
  resized cells; the worst, ``u_replay_buffer.skid_hit_reg[4]/SI`` at -29.3 ps, stayed (RSZ-0064).
- hold, shift mode: 3 endpoints left, the same worst (RSZ-0064).
- detailed routing: pin access, then the first pass at 70% with 11,054 violations after 24.7 minutes (46.7 GB at
  8 threads); then ``[ERROR DRT-1231] Pin buffer_lanes_reg\[2110\]/SE does not have access point``, a flop that
  the repair had not changed, beside ones that it had. Nothing was saved. Form h therefore also routes again the
  nets of every cell within 1 um of a changed cell in its row, and on DRT-1231 takes the wires off the named cell's
  nets and starts the router again, at most twice.

The detailed router on a routed database goes through the whole die again in its first pass, at about the memory
of a route from scratch (33.8 to 47.8 GB at 8 threads). In form h that pass also left nearly as many violations as
a route from scratch (56,364 against 61,679), so the repair's route costs about as much as the route stage (268.9
minutes in run 023), and the repair stage with it does not fit in one session beside anything else. A repair that
keeps more of the wires (only the nets whose pins changed rerouted, with the neighbours' DRT-1231 met by a
round) is the next form to judge, at the first pass's count.

The ECO on run 023's final database
-----------------------------------

``eco/eco_cones.py`` on run 023's final netlist found the same change as on run 022's: 3,105 flops whose next state
changes (114 new), 735 pins edited, 5,242 new cells and 3,719 nets of the start database reused.
``eco/eco.tcl`` then added 5,356 cells and removed 3,126 (fill and the cells left without a load), joined 114
clock pins to their nearest leaves, and legalised the new cells with every start cell locked (largest move
11.6 um), in 8.5 minutes at 4 threads.

- Global routing: the incremental route (``-end_incremental``, three congestion iterations, congestion allowed)
  had not ended after 35 minutes. A ``global_route`` routes only the nets without wires: the 8,538 changed nets in
  5.6 to 6.7 minutes, with the stage's capacities. The ECO stage now uses that.
- Detailed routing at 4 threads: pin access 17.3 minutes, then the first pass at 30% after 29.4 minutes with 40,215
  violations and 38.4 GB. It was stopped: at that rate it would not end in the session, and the repair stage's
  router needs the memory. No routed ECO database exists yet.
- Equivalence: sign-off's ``equiv`` check at ``pfs_eco`` (a scratch copy of ``signoff/pfs_eco.toml`` whose files
  name the ECO's globally routed database and the patched RTL's synthesis) passes:

  ::

      PASS  equiv        6 of 6 items passed, 70 s
              note: compared only with scan_en = 0
              note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more

  1,574 of 1,574 outputs, 16,126 of 16,126 registers' next states, clocks and edges, resets and sets, and 2,999 of
  2,999 memory inputs are proved equal to the patched RTL's synthesised netlist. The rest of sign-off at
  ``pfs_eco`` did not run: it needs the routed and filled ECO database.

What is open
------------

- the repair stage's detailed route (form h, stopped in its second pass) and the final stage and
  sign-off after it; the route's cost (a whole first pass with 56,364 violations) is the stage's open problem.
- hold at ``skid_hit_reg[4]/SI`` and its neighbours (-29.3 ps), which the resizer leaves. On run 023's database at
  FF (this run's analysis script) that path starts at ``scan_in[5]``: through its port buffer and two wire
  buffers to the chain's first flop, whose clock arrives 100 ps after the reference register of the port's input
  delay, while the same path has 303.6 ps of setup slack at SS. A delay cell put in front of the pin by the stage
  (``insert_buffer -load_pins``) is the repair to try next.
- the ECO's detailed route: 5,242 new cells spread over the die make its first pass as heavy as a first route.
  Fewer new cells (more of the change's nets found among the start database's) is the first thing to try.
