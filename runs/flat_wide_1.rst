Flat wide 1
===========

Flat timing of the wide-pitch product of release 1.6, route_wide_1 with route_wide_lane_1 at
909 ps (``make PRODUCT=vperm_wide flat-inputs flat-timing``). The worst paths of each class, with
their shares, are in speed_wide_1.

==============================  ===================  ===================
figure                          current (flat_15)    wide (flat_wide_1)
==============================  ===================  ===================
setup at SS, lanes 0 to 3       +46.0 each           +28.1 each
setup at SS inside the top      +48.8                +20.3
setup at SS, overall            +44.5                +13.4 (wakeup_tag)
hold at FF                      +10.6                +8.9
hold at SS                      +17.4                +7.5
skew at SS / FF                 83.6 / 63.5          70.4 / 64.2
insertion at SS / FF            397.5 / 217.3        408.5 / 238.5
lane placements                 32 of 32             32 of 32
port budgets                    32 of 32             28 of 32
==============================  ===================  ===================

The four port-budget groups that miss, with the worst pin of each, are listed in speed_wide_1 and
signoff/pending. Each placement of the wide lane alone reads +28.1 ps of setup at SS and +9.6 ps of
hold at FF, the same in all four.
