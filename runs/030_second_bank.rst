Run 030: the page table's second reference bank, from synthesis to global routing
==================================================================================

On the RTL of commit ``0c51285`` the check-point rate missed at L = 1 for operations of more than about 20 new
pages. A stream of operations with p distinct new pages each, every request answered in the cycle after it is taken,
gave 32 cycles an operation up to p = 20, 37 at 24, 41 at 28 and 46 at 32, against 32. An answered slot became
free only once no operation referred to it, and an operation's references are released at its replay, about 14
cycles after its last lookup, so at 32 pages the next operation's first new page waited for that replay. The
bench's new ``sustained`` case and the alternating order at its full size (16 new pages, 43.84 cycles) now check
this. The same RTL also fired the page extractor's ``a_pick_one_hot`` from random power-up states, and from random
states most runs stopped on an assertion at the first clock edge, before the reset had passed its synchroniser.

Each slot now has two banks of reference count and status. An answered use that operations still hold moves to
the slot's other bank once that bank is empty and the lookup can no longer join it, and the slot is taken again in
that cycle. Each lane row carries the bank bit beside its slot, the replay engine reads one success bit a lane by
slot and bank, and releases each slot in the bank of its rows. The assertions are held off by ``reset_pending``.
The RTL then changed five times in this run, each time for a path that placement or the tree reported. All stages
ran with ``make grt THREADS=8`` and the flow of commit ``7b86855`` (the tree stage's leaf split of run 029).

RTL steps
---------

===========  ==============================  ==========  ==============  ==============  ========================
Commit       Change                          Synthesis   Placement       Tree            Global route after its
                                             (cells)                                     repair
===========  ==============================  ==========  ==============  ==============  ========================
``0c51285``  before the bank (runs 021,      83,303      +3.2 ps,        -0.8 ps (run    -26.2 ps, TNS -0.14 ns,
             029)                                        88,864 cells    029, trial E)   hold -106.6 ps, 114
                                                                                         overflow
``7eb33e6``  second bank, a 3-bit status     93,935      -224.1 ps,      not run         not run
             select by slot and bank,                    100,193 cells
             assertions held off
``ce0fd83``  one success bit a lane, the     86,696      -86.7 ps,       not run         not run
             notify status from the                      92,711 cells
             aborting lane's use, the use
             count a cycle later
``d0aa453``  retire decided from registers   not kept    -103.3 ps,      -339.1 ps,      not run
                                                         92,618 cells    101,441 cells
``ef1c038``  seen vector cleared at an       not kept    -49.0 ps,       -111.8 ps,      -157.7 ps, TNS -34.5 ns,
             operation's last commit,                    92,760 cells    101,510 cells   hold -76.8 ps, 147
             retire without                                                              overflow places, 105,738
             ``lookup_first``                                                            cells
``77e750c``  bank reference flags            83,685      -38.1 ps,       -89.6 ps,       -164.4 ps, TNS -15.1 ns,
             registered                                  88,172 cells    96,667 cells    hold -94.8 ps, 194
                                                                                         overflow places, 101,137
                                                                                         cells
``c3fe501``  the notify stage's lane fields  83,903      -103.4 ps,      -137.7 ps,      -185.4 ps, TNS -24.9 ns,
             off the gated clock                         88,247 cells    97,243 cells    hold -87.6 ps, 141
                                                                                         overflow places, 101,668
                                                                                         cells
===========  ==============================  ==========  ==============  ==============  ========================

In the run list, rows 030a to 030f are commits ``7eb33e6``, ``ce0fd83``, ``d0aa453``, ``ef1c038``, ``77e750c`` and
``c3fe501`` at the last stage each reached, with the global route's overflow counted in places (``pl.``). Cells are
those of ``reports/synth_stat.txt``, ``place.txt`` and ``cts.txt``; slack is the stage's report at SS
with placement parasitics, and at global route on its own parasitics after the stage's repair.

- ``7eb33e6``: the worst path was ``slots_used`` (two 32-bit population counts on the late slot states), and the
  64-input select of a 3-bit status for each of 32 lanes added about 7,000 cells to the replay engine (a generic
  synthesis of that unit alone: 39,070 cells against 32,054).
- ``ce0fd83``: the row registers' slot and bank bits from the free-slot ranks, which the retire term joined
  through the fire and the gain.
- ``d0aa453``: ``lookup_first`` left the extractor's ``stage_first`` register through a 166 ps hold buffer and a
  fanout tree into every slot's retire term.
- ``ef1c038``: the retire term compared the 9-bit counts of both banks in the lookup cycle.
- ``77e750c``: the worst paths after the tree were the notify stage's new slot and bank registers, on a gated clock
  that captured 170 ps earlier than the read register launched, and the waiter tracker's open-page counters
  (-69.5 ps through a hold buffer on ``place_file``). After the global route's repair the overflow sat mostly
  above the south row between the header memory and memory 8 (108 of its 194 places at x 160 to 220 um, y 60 to
  80 um), as it did for ``ef1c038``.

On ``c3fe501`` the global route read -590.2 ps at SS before its repair and -185.4 ps after it. A timing session on
its database with placement parasitics puts the replay port first: ``replay_out_data_reg[0]`` at -116.2 ps, from
``beat_from_hold`` through the beat select and then nine repeaters (about 300 ps) to the port register at its pin,
then ``page_req_data`` at about -40 ps and the lane slot bits into the extractor's skid at -33.4 ps. The first global
route had 78 overflow places and the second 141 (43 at x 180 to 200 um, y 60 to 80 um). Placement puts the port
registers of ``replay_out`` and ``page_req`` differently from run to run (the same ports read -38.1 ps at worst on
``77e750c``'s placement), and the next step is to read those placements before the route.

The global routes of ``ef1c038`` and ``77e750c`` ran to their end in processes that outlived the stopped flows (the
stop matched the wrapper, not ``openroad.bin``), beside the next flow; their reports were read before the next
stage wrote over them, and their run times are not given. The flow of ``c3fe501`` shared the machine with the end of
``77e750c``'s global route and with two CI runs (61.7 minutes to global routing, the global-route stage 33.8 of
them).

Function
--------

On commit ``c3fe501`` the sign-off command's lock, design, bench (twelve runs), coverage (lines 100%, branches
98.3%) and mutants (25 of 30 over all modules with one more proved equivalent, bar 26, and 17 of 20 in control
logic) ran; the mutant bar over all modules is open, and its five survivors are explained in the verification
plan. Every checked check-point set reads 32.00 cycles an operation. On commit ``a97f1e6``'s bench, 60 random
power-up starts and three random starts of every other run passed. The late change's patch (commit ``7cea85e``, on
the RTL of ``77e750c``) passes its own bench, coverage (100%, 98.3%) and mutants (27 of 30, 17 of 20).

What was not run
----------------

No detailed route, repair, final stage, sign-off or views ran on the current RTL, so every layout figure of
record is still run 026's, of the RTL before the bank, and the layout picture in ``runs/`` is run 026's. The clock
arrival, clock slew and scan flush of the new trees were not measured. The Murphi pipeline model follows the
retire terms of ``ce0f08c``, not the register form of ``77e750c``.
