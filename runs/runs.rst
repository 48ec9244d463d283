Runs
====

One row for each run that decided something. Figures are at the slow corner with parasitics from placement. The
hold, overflow and DRC columns stay empty until a run reaches the clock tree and routing. Cells and area are the
synthesised netlist for run 001 and the placed design for the others; area includes 24,489 um2 of memories.

====  =====================  ========  ========  =========  ========  ===  ======  ==========  =======================
Run   Stage reached          WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Cells   Area (um2)  Record
====  =====================  ========  ========  =========  ========  ===  ======  ==========  =======================
001   synthesis L = 1, 2, 4                                                73,333  33,645      001_first_synthesis.rst
002a  global placement       stopped                                                           002_placement.rst
002b  placement              -1,451.5                                                          002_placement.rst
002c  placement              -2,006.6  -2,840                                                  002_placement.rst
002d  placement              -2,158.8  -3,138                                                  002_placement.rst
002e  placement              -1,054.4  -963                                73,341  35,795      002_placement.rst
003   placement              -1,055.0  -1,003                              78,453  36,692      003_return_bus.rst
====  =====================  ========  ========  =========  ========  ===  ======  ==========  =======================
