Top cells 3
===========

``scripts/top_cells.py`` on the routed top of route_unit_12 (DEF sha1 ``7e595dff19f8``), the layout
that signoff_unit_5 signed off; the tables below are the script's output, cut to its first three
tables and the hold-buffer summary::

  python3 scripts/top_cells.py build/vperm/flow/results/asap7/vperm/base/6_final.def

  Instances of build/vperm/flow/results/asap7/vperm/base/6_final.def by kind and place
  kind           west strip  channel 0|1  channel 1|top  top region  channel top|2  channel 2|3  east strip  north strip  south strip  lanes    all      um2
  synthesized             0            4            212        5864            572            2           0            0            0      0   6654    601.4
  scan                    0            2            186        1931            286            1           0            0            0      0   2406    877.7
  rebuilt logic           0            0              0          80              6            0           0            0            0      0     86      6.8
  tie                    67            2              2         256              2            2          67            0            0      0    398     17.4
  clock                   0            1              6          91             10            1           0            0            2      0    111     26.5
  port buffer             0           11             25         141             26            7           0          624           29      0    863     65.9
  hold                    0            2             97        1305            174            0           0            0            0      0   1578    126.8
  repair                  0          576            627        2144            698          581           0          118          119      0   4863    606.0
  tap                   611          613            305        1156            403          613         611           40           45      0   4397    128.2
  fill                  615         2765           2545       16678           2997         2760         341          997         1222      0  30920   5477.6
  macro                   0            0              0           4              0            0           0            0            0      4      8  25609.5
  all                  1293         3976           4005       29650           5174         3967        1019         1779         1417      4  52284  33543.9
  
  Cell area by kind and place (um2)
  kind           west strip  channel 0|1  channel 1|top  top region  channel top|2  channel 2|3  east strip  north strip  south strip
  synthesized           0.0          0.4            9.5       551.7           39.5          0.3         0.0          0.0          0.0
  scan                  0.0          0.7           68.2       704.0          104.3          0.5         0.0          0.0          0.0
  rebuilt logic         0.0          0.0            0.0         6.3            0.5          0.0         0.0          0.0          0.0
  tie                   2.9          0.1            0.1        11.2            0.1          0.1         2.9          0.0          0.0
  clock                 0.0          0.3            1.3        22.0            2.1          0.3         0.0          0.0          0.5
  port buffer           0.0          1.5            2.3        11.3            2.0          1.1         0.0         43.8          3.9
  hold                  0.0          0.1            7.9       105.7           13.0          0.0         0.0          0.0          0.0
  repair                0.0         55.8          124.6       222.2          128.1         50.7         0.0         11.6         13.1
  tap                  17.8         17.9            8.9        33.7           11.8         17.9        17.8          1.2          1.3
  
  Kinds in detail
  kind                                     detail  count      um2
  synthesized                      as synthesized   3359    392.1
  synthesized          resized or flavour swapped   3295    209.2
  scan                      flops swapped to scan   2394    876.8
  scan                          chain end buffers     12      0.9
  rebuilt logic  gates of cones rebuilt by repair     86      6.8
  tie                                at SRAM pins    255     11.2
  tie                                at lane pins    141      6.2
  tie                              from synthesis      2      0.1
  clock                              tree builder     83     22.8
  clock                              balance pads     19      1.4
  clock                  H-tree root and branches      5      1.2
  clock                        SRAM clock buffers      4      1.0
  port buffer                              output    460     37.8
  port buffer                               input    403     28.2
  hold                               hold buffers   1578    126.8
  repair                                 rebuffer   4834    602.5
  repair                                long wire     18      1.9
  repair                                load slew     11      1.6
  tap                                     row end   3876    113.0
  tap                                         tap    457     13.3
  tap                             north strip tap     64      1.9
  fill                                      decap  21510   5282.3
  fill                                     filler   9410    195.3
  macro                                      lane      4  24673.2
  macro                                      SRAM      4    936.3
  
  synthesized instances 9168, 9058 of them here under their own name, 110 gone
  cells without taps, fill and macros: 16959
  
  Hold buffers by path
  path                  count    um2
  top to lane             143   10.4
  lane to top              54    3.9
  port to top             140   12.1
  port to lane              2    0.1
  port to lane and top      1    0.1
  port and top to top      52    4.1
  inside top              925   75.2
  scan                    243   19.6
  lane and top to top      18    1.3
  all                    1578  126.8

Against route_unit_11 (top_cells_2): 16,959 cells without taps, fill and macros instead of 17,383,
with 1,578 hold buffers instead of 1,554 and 4,863 repair buffers instead of 5,344. 1,723 of the
repeaters sit on the window buses to the lanes, the wire from the top region to lanes 0 and 3.
925 hold buffers sit inside the top, most on the write data and addresses of the transpose-buffer
SRAMs, whose single view asks 50 ps of hold at every corner. Against the plan's 14,000 cells at the
top, the 16,959 are 21% over; the synthesized top has 9,168 instances, the 4 lanes and 4 SRAMs
among them (9,160 cells in sign-off's count).
