Runs
====

====  =======================  ========  ========  =========  ==========  ========  ======  =======  ==========  ============================
Run   Stage reached            WNS (ps)  TNS (ns)  Hold (ps)  Hold cells  Overflow  DRC     Cells    Area (um2)  Record
====  =======================  ========  ========  =========  ==========  ========  ======  =======  ==========  ============================
001   synthesis L = 1, 2, 4                                                                 73,333   33,645      001_first_synthesis.rst
002a  global placement         stopped                                                                           002_placement.rst
002b  placement                -1,451.5                                                                          002_placement.rst
002c  placement                -2,006.6  -2,840                                                                  002_placement.rst
002d  placement                -2,158.8  -3,138                                                                  002_placement.rst
002e  placement                -1,054.4  -963                                               73,341   35,795      002_placement.rst
003   placement                -1,055.0  -1,003                                             78,453   36,692      003_return_bus.rst
004   placement                -902.3    -354                                               78,453   36,736      004_sizing.rst
005   clock tree, stopped      -1,199                                                                            005_clock_tree_trial.rst
006   tree; route stopped      -823.9    -521      -55.8      7,499       50,137            88,988   38,211      006_first_tree_and_route.rst
007   global route             -1,350.3  -758      -147.1     9,101       8,318             86,603   37,774      007_first_full_pass.rst
008   placement                -366.2    -22                                                77,788   36,658      008_timing_restructure.rst
009   detailed route, stopped  -365.9    -26       -81.9      9,708       247       86,385  91,154   38,525      009_first_signoff.rst
010   placement                -376.9    -21                                                78,397   36,757      010_retry_stage.rst
011a  placement                -838.3    -95                                                85,195   37,619      011_second_repair.rst
011b  placement                -402.3    -41                                                82,984   37,698      011_second_repair.rst
011c  detailed route, stopped  -373.0    -35       -133.3     10,618      28        74,953  92,632   38,785      011_second_repair.rst
011d  sign-off, 1 route pass   -789.3    -294      -217.3     4,760       21        76,842  86,836   38,203      013_first_routed_signoff.rst
012   placement                -122.7    -9                                                 81,884   37,359      012_request_restructure.rst
012b  placement                -361.9    -18                                                                     012_request_restructure.rst
012c  placement                -344.1                                                                            012_request_restructure.rst
012d  placement                -111.3    -9                                                 82,887   37,502      012_request_restructure.rst
013   route trials (window)                                                         4,621                        013_first_routed_signoff.rst
014   sign-off, 1 route pass   -313.0    -145      -67.9      5,632       41        53,237  90,508   38,677      014_new_grid_route.rst
014a  placement, timed GPL     -94.0     -7                                                 82,025   37,386      014_new_grid_route.rst
015   sign-off, 1 route pass   -316.8    -51       -139.3     5,693       4         51,663  90,748   38,714      015_timing_driven_placement.rst
015a  placement, SLVT repair   -1.1      -0.001                                             82,025   37,383      015_timing_driven_placement.rst
015b  tree, gates balanced     -198.0    -4                                                 90,648   38,704      015_timing_driven_placement.rst
015c  floorplan, stopped                                                                    82,890   34,944      015_timing_driven_placement.rst
015d  route trials (window)                                                         4,458                        015d_routing_causes.rst
016   placement                -298.9    -107                                               95,007   39,358      016_port_paths.rst
017   placement                -234.6    -24                                                90,915   38,793      016_port_paths.rst
018   placement                -144.3    -37                                                88,951   38,533      016_port_paths.rst
019   placement                -111.2    -40                                                89,233   38,575      016_port_paths.rst
020   placement                -1.7      -0.002                                             88,944   38,337      016_port_paths.rst
021   global route             -10.6     -0.012    -51.3      4,631       0                 96,493   39,498      016_port_paths.rst
022   detailed route, 1 pass   -10.6     -0.012    -51.3      4,631       0         61,679  96,493   39,498      022_supply_grid.rst
023   route, 21 passes         -174.7    -46.9     -71.3      4,631       0         37      96,493   39,498      023_detailed_route_and_eco.rst
024g  repair; route stopped    +10.4               -29.3                                                         024_post_route_repair_and_eco.rst
024h  repair, 1 route pass                                                          56,364                       024_post_route_repair_and_eco.rst
025   tree (rebuilt)           -10.6     -0.012    -51.3      4,631                         96,493               025_global_route_repair.rst
025a  global route, repair     -153.5    -16.2     -61.0      7,620       63                                     025_global_route_repair.rst
025b  global route, repair     -216.9    -1.2      -52.3      4,631       49                                     025_global_route_repair.rst
025b  route, 21 passes         -144.3    -2.9      -61.0      4,631                 1                            025_global_route_repair.rst
025c  global route trial       -175.9    -3.5                             7                                      025_global_route_repair.rst
025d  global route trial       -173.0    -0.5                             68                                     025_global_route_repair.rst
025e  global route trial       -84.9     -1.4                             70                                     025_global_route_repair.rst
026   route repair, final      -198.0    -9.7      -2.8       5,949                 0                            026_route_repair_and_final.rst
027   ECO route, stopped                                                  40,454    92,811                       027_eco_route_views_release.rst
028   ECO route, stopped                                                  21,667                                 028_eco_cut.rst
029   global route (rebuild)   -77.5     -2.3      -48.4      4,631       53                100,534              029_clock_leaves.rst
029e  global route, split      -26.2     -0.14     -106.6     4,662       114               101,358              029_clock_leaves.rst
030a  placement                -224.1    -2.08                                              100,193  39,608      030_second_bank.rst
030b  placement                -86.7     -1.60                                              92,711   38,901      030_second_bank.rst
030c  tree                     -339.1    -22.0                5,028                         101,441              030_second_bank.rst
030d  global route             -157.7    -34.5     -76.8      4,943       147 pl.           105,738              030_second_bank.rst
030e  global route             -164.4    -15.1     -94.8      4,714       194 pl.           101,137              030_second_bank.rst
030f  global route             -185.4    -24.9     -87.6      5,209       141 pl.           101,668              030_second_bank.rst
031   route, 21 passes         -182.6    -27.7     -118.8     5,209                 90      101,668              031_second_bank_route_signoff.rst
031a  sign-off, no repair      -182.6    -26.9     -118.8     5,209                 9                            031_second_bank_route_signoff.rst
032   placement                -14.5     -0.044                                             87,496   38,340      032_channel_keepout_route_signoff.rst
032a  global route             -194.7    -2.46     -63.1      6,263       91 pl.            101,882              032_channel_keepout_route_signoff.rst
032b  global route             -192.9    -5.01     -37.0      6,263       93 pl.            101,942              032_channel_keepout_route_signoff.rst
032c  route, 21 passes         -278.4    -10.1     -52.6      6,263                 60      101,942              032_channel_keepout_route_signoff.rst
032d  sign-off, no repair      -291.6    -12.4     -52.6      6,263                 76                           032_channel_keepout_route_signoff.rst
033   placement                -12.9     -0.175                                             87,335   38,360      033_register_file_row_port_buffers.rst
033a  global route             -94.4     -2.22     -85.0      6,536       28 pl.            102,007              033_register_file_row_port_buffers.rst
034   tree                     -25.7     -0.076    +8.5       4,547                         95,604               034_mode_hold_repair.rst
034a  global route             -133.4    -23.4     -51.0      6,498       32 pl.            101,965              034_mode_hold_repair.rst
034b  route, 21 passes         -189.0    -59.0     -75.6      6,498                 28      101,965              034_mode_hold_repair.rst
034c  sign-off, no repair      -196.8    -73.3     -55.6      6,498                 29                           034_mode_hold_repair.rst
====  =======================  ========  ========  =========  ==========  ========  ======  =======  ==========  ============================
