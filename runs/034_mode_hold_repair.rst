Run 034: hold repair with scan_en held in each mode, from placement
===================================================================

Run 034 lays out the RTL of commit ``c3fe501`` with the floorplan and placement of run 033 (register files clear
of the memories' pin channels, ``BUFx4`` input port buffers) and a hold repair that holds ``scan_en`` at 0 and then
at 1 at the tree and global-route stages, where run 033 left it free. It is built in ``build/pfs``; placement ran
again in it (its script's text had changed since run 033, not its commands) and gave run 033's figures. Commands::

    make grt THREADS=12
    make route THREADS=12

Tree and global routing
-----------------------

Figures at SS unless named, from ``reports/cts.txt`` and ``grt.txt`` (placement estimates at the tree, global-route
parasitics after it, ``scan_en`` held at 0 for setup and at 0 and 1 for hold):

======================================  ===================  ===================
Figure                                  Run 033              Run 034
======================================  ===================  ===================
placement WNS, TNS                      -12.9 ps, -175 ps    -12.9 ps, -175 ps
tree WNS, TNS                           -27.9 ps, -312 ps    -25.7 ps, -76 ps
tree hold, functional, SS and FF        (not by mode)        +10.4, +8.5 ps
tree hold, shift, SS and FF             (not by mode)        +12.1, +8.7 ps
global route overflow, second route     28 places            32 places
global route setup WNS, TNS             -94.4 ps, -2.22 ns   -133.4 ps, -23.38 ns
hold, functional mode, SS and FF        -85.0, -73.1 ps      -41.0, -51.0 ps
hold, shift mode, SS and FF             +21.5, +6.7 ps       -7.1, -9.5 ps
hold cells after global routing         6,536                6,498
cells after global routing              102,007              101,965
======================================  ===================  ===================

The tree's hold repair meets hold in both modes on placement estimates (run 033's stopped at -94.2 ps at SS on
scan-enable pins). At global routing the stage's hold repair now works: 1,951 hold buffers, and -1.8 ps left on
its estimates (``buffer_lanes_reg[111]/D``). After the second global route hold stands at -51.0 ps at FF, and setup
has lost what run 033's stage gained: -133.4 ps, with 23.38 ns in all. The worst path
(``u_replay_buffer.skid_row_macro_reg[2]`` to the write data of memory 5) is launched from a gated clock whose
leaf arrives at 552.8 ps against the memory's 412.1 ps, and runs through six ``BUFx2`` fan-out buffers in a chain
to an ``AO32x1`` that drives the macro pin with 162.6 ps of slew; the replay buffer's write data into memories 5,
11, 14 and 15 and the fault intake's ``buffer_lanes`` registers lead the list.
