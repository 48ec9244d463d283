Run 033: the register files clear of the memories' pin channel and stronger input port buffers, to global routing
=================================================================================================================

Run 033 takes two causes that run 032's record names into a new layout of the RTL of commit ``c3fe501``, in a
build folder of its own (``build/t33``), as far as global routing. The register-file row is placed from the east,
and a file that would stand over the pin channel of two memories stands west of it instead, so register file 1
now leaves the channel of memories 6 and 7 (x 138.4 to 143.5 um) open, with its rows removed. Every input port gets
a ``BUFx4`` port buffer in place of a ``BUFx2``. Commands::

    make place BUILD_DIR=build/t33
    make grt BUILD_DIR=build/t33 THREADS=12

The floorplan check passes on the placed database. Register files 0 and 1 now stand at x 121.2 and 132.4 um,
files 2 to 5 at 143.9 to 178.3 um.

Results
-------

Figures at SS unless named, from ``reports/place.txt``, ``cts.txt`` and ``grt.txt``, and for the global route by
mode from a timing session on each stage database with global-route parasitics and ``scan_en`` held at 0 or 1:

======================================  ===================  ===================
Figure                                  Run 032              Run 033
======================================  ===================  ===================
placement WNS, TNS                      -14.5 ps, -44 ps     -12.9 ps, -175 ps
tree WNS, TNS                           -71.5 ps, -619 ps    -27.9 ps, -312 ps
global route overflow, second route     93 places            28 places
global route setup WNS, TNS             -192.9 ps, -5.01 ns  -94.4 ps, -2.22 ns
hold, functional mode, SS and FF        -19.5, -37.0 ps      -85.0, -73.1 ps
hold TNS at FF, functional mode         -0.63 ns             -2.81 ns
hold, shift mode, SS and FF             +28.1, -5.9 ps       +21.5, +6.7 ps
cells after the global-route stage      101,942              102,007
======================================  ===================  ===================

The overflow no longer gathers over register files 0 and 1 (8 places left at x 120 to 140 um, y 100 to 120 um),
and setup at global routing halves. Hold in functional mode gets worse. The stage's hold repair reports 8 buffers
and 48 resized cells, and stops on ``u_replay_engine.g_read_slice[1].g_lane.row_q_reg[0]/SE`` at -105.7 ps. The
flow leaves ``scan_en`` free in its hold repair so that shift paths are repaired too, and so it also times the path
from ``scan_en`` into the flops' scan-enable pins, which sign-off never times, since it holds ``scan_en`` constant in
both modes. Here that path is the worst, and the repair spends itself on it. The next step is a hold repair with
``scan_en`` held at 0 and then at 1, one mode after the other.

What was not run
----------------

No detailed route, final stage, sign-off or views ran on this layout. Run 032 stays the layout of record.
