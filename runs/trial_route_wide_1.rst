Trial route of the wide top 1
=============================

The wide-pitch top ``vperm_wide`` was placed, given its H-tree and routed globally around an
abstract of the wide lane's floorplan, in a build folder of its own (``build/vperm_wide_trial``),
to see whether M6 over lanes 1 and 2 carries the nets of the pins that moved to the lane's south
edge. The same measure was then taken on the current product ``vperm``, and the clock tree of
both tops was read at its clock tree stage, before routing::

  make PRODUCT=vperm_wide NUM_CORES=4 trial-route trial-clock-budget
  make PRODUCT=vperm route-use clock-budget

The build folder's copies of the levels are older than the checkout, so make was given ``-o`` for
the lane's ``2_floorplan.odb``, its views and the top's netlist, and for the current product's
``4_cts.odb`` and ``5_1_grt.odb``. Nothing upstream of the trial was built again.

Layouts
-------

===================================  ============================================  ================
layout                               file read                                     sha1
===================================  ============================================  ================
wide lane, floorplan                 ``vperm_wide_lane`` ``2_floorplan.odb``       ``13efd9d7a4ca``
trial abstract of the lane           ``vperm_wide_trial/views/vperm_lane.lef``     ``2aad4fcc4348``
wide lane, routed (timing views)     ``vperm_wide_lane`` ``6_final.def``           ``62e4bd4fda3f``
wide trial top, clock tree           ``vperm_wide_trial`` ``4_cts.odb``            ``d498fb2f03b3``
wide trial top, global route         ``vperm_wide_trial`` ``5_1_grt.odb``          ``0dd1ed6cb2b7``
current lane, routed                 ``vperm_lane`` ``6_final.def``                ``28d1ade82fc8``
current top, clock tree              ``vperm`` ``4_cts.odb``                       ``1f873b9985bf``
current top, global route            ``vperm`` ``5_1_grt.odb``                     ``f230ed142940``
===================================  ============================================  ================

The abstract is written from the floorplan with M1 to M5, the lane's routing layers, blocked over
its whole outline, as the routed lane's abstract blocks them. For this lane it came out byte for
byte equal to the routed lane's abstract, because the floorplan already places every pin. The
trial's timing views of the lane are the routed wide lane's budget views. They serve the top's
repairs only, and the trial is about routing, so their origin does not bear on the figures below.
A trial made before the lane is routed must take an earlier lane's views.

Track use
---------

Use is taken from the global route's gcell grid. It counts the tracks that wires take and those
that the grid and the lane obstructions block, as the router does. A gcell belongs to a lane when
its centre lies inside the lane's box.

================  ==========  ==========  ==========  ==========
region            M6 trial    M6 now      M7 trial    M7 now
================  ==========  ==========  ==========  ==========
lane 0            7.5%        5.6%        15.5%       14.1%
lane 1            57.4%       48.4%       23.4%       15.8%
lane 2            53.4%       48.9%       21.2%       15.4%
lane 3            7.4%        5.3%        15.3%       13.7%
lanes 1 and 2     55.4%       48.7%       22.3%       15.6%
whole unit        35.2%       30.5%       20.4%       17.1%
================  ==========  ==========  ==========  ==========

M6 over lanes 1 and 2 rises by 6.7 points, not to the planned 73%. The current product reads
48.7% by this measure against the planned 58%, so the plan's figures rest on another basis.
The rise, about 14% of the current use, is lower than the plan's 26%. Either way M6 keeps close
to half its tracks free over both lanes.

Overflow
--------

No gcell over any lane is over capacity in the trial, on any layer. The unit as a whole is not
clear. The router's final report of the trial::

  M2              242089         65742           27.16%             2 /  0 / 12
  M4              242671        108598           44.75%             2 /  0 / 12
  M6              908830        283022           31.14%             0 /  0 /  0
  M7              825257         64628            7.83%             0 /  1 /  3
  [INFO GRT-9038] Overflow: 27 tracks on 22 gcell edges, 0 edges short of tracks.
  [INFO GRT-9011] Tightest area (324.9, 3.4) (327.2, 5.7) um: 111% of what detailed routing can fill; 0.6% of the die is above 100%.

Every overflowing gcell lies in the 2 um south strip (y under 2.6 um): on M2 and M4 at x 198 to
208 um (lane 1's inner corner) and 324.6 um (lane 2's), and at 249 um under the top region. The
two on M7 are at x 194.1 and 339.4 um. The overflow is against the derated capacity of M2 and M4,
and no edge is short of real tracks. The current product has 3 tracks over on M7 at its lane 1's
inner edge (x 167.3 um, y 11.7 to 19.7 um) and none on other layers.

=====  =====================  =====================
layer  trial (router, grid)   now (router, grid)
=====  =====================  =====================
M2     12, 8                  0, 0
M4     12, 13                 0, 0
M6     0, 0                   0, 0
M7     3, 2                   3, 3
=====  =====================  =====================

The router counts gcell edges and the grid counts gcells, so the two columns differ.

Clock tree budget
-----------------

Arrivals are late rising and taken on a global route of the clock tree stage, as the clock balance
takes them. The trunk runs from the clk pin to a branch buffer's output, and an arm from the west
or east branch to a lane's clk pin. A lane's tree is the mean of the lane view's insertion file,
with the earliest and latest register read from the view's clock tree paths at the pin's slew. The
window and bank rows give the spread of their register and SRAM clock pins. Skew is the spread of
every register clock arrival over the four lanes and the top, as the flat timing reads it.

========================  ================  ================  ================  ================
part (ps)                 wide trial SS     current SS        wide trial FF     current FF
========================  ================  ================  ================  ================
trunk, west and east      176.8, 176.3      151.8, 151.2      100.0, 96.8       85.3, 84.3
trunk, own branch         320.5             267.9             155.6             131.8
trunk, gated branch       287.9             208.8             140.9             103.4
trunk, window branch      331.7             257.7             162.1             127.6
trunk, banks' branch      305.7             263.8             149.2             131.0
arms                      17.8 to 19.6      23.8 to 24.6      17.1 to 18.6      22.7 to 23.8
lane clk pins             194.6 to 195.9    175.0 to 176.3    114.6 to 118.1    107.7 to 108.1
lanes' trees (mean)       185.5             167.6             105.0             97.7
lanes' trees (range)      154.6 to 220.0    157.1 to 204.1    86.0 to 125.8     84.0 to 118.4
window registers          444.8 to 449.8    407.2 to 421.1    230.5 to 236.3    205.4 to 215.8
banks                     367.9 to 372.7    331.3 to 335.2    182.0 to 186.8    164.8 to 170.0
insertion across unit     449.8             421.1             243.7             226.5
skew across unit          100.6             89.8              61.7              61.8
========================  ================  ================  ================  ================

Insertion stays well within 595 ps at SS. The wide trial's skew at SS is 100.6 ps, 0.6 ps over the
100 ps allowed. It runs from the earliest lane register (lane 0, 194.6 + 154.6 = 349.2 ps) to the
latest window register (449.8 ps), where the current top's runs from the banks (331.3 ps) to the
window (421.1 ps). At SS the window registers come 28.7 ps later than in the current top, and the
earliest sink only 17.9 ps later:

- the lane pins are 19.5 ps later on the longer trunk, and the wide lane's earliest register sits
  2.5 ps earlier in its own tree, which spans 65 ps against 47 ps, so the lanes' earliest register
  moves 17.1 ps,
- the banks move 36.6 ps and are no longer the earliest sink.

As a check of the method, the current product's pre-route figures are close to its routed ones
(flat_14): skew 89.8 ps against 89.6 ps at SS, and 61.8 ps against 57.8 ps at FF. The insertion
reads 421.1 ps against 402.2 ps, because the tap report of the routed top puts the lane pins about
19 ps earlier than the estimate.

Not checked
-----------

- The trial was not routed in detail, so access to the moved pins through the via drops from M6
  and the south strip's overflow were not tried in the detailed router.
- The trial's timing after its repairs was not read.
- The basis of the plan's 73% and 58% is not known, and this record's use counts blocked tracks.
- The wide product's own top (``build/vperm_wide``) has not been built in this folder, so the trial
  stands for it in the clock budget. Its abstract and views equal the product's, but its
  placement is a run of its own.
- The clock budget's lane trees come from the views' tables and not from a flat timing of both
  levels, so the skew at SS can move by a few ps once the top is routed.
