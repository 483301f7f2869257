Crosstalk bound 2
=================

The crosstalk bound of xtalk_bound_1 at 909 ps, through the runs of speed_909_2 and on the final
layouts (route_lane_13, route_unit_24; lane ``afc877191f74``, top ``be86165052af``)::

  make xtalk-inputs xtalk-bound xtalk-all xtalk-fault

What the bound named, and the fix at each cause:

=====  ===========================================  =================  =========================================
run    worst under the bound (setup at SS)          bound              fix that followed
=====  ===========================================  =================  =========================================
3      lane 1 ``stat_mask_valid`` to ``u_plan``,     -14.7 ps           the top's status nets and the clock nets
       a status net at 86% coupling, +44 ps on                          of both levels at twice the layers'
       one stage, and the lanes' clock nets                             spacing
4      ``uop_valid`` into the issue queue, whose     -2.3 ps            the top's route trim works to 20 ps
       reference register sits in a lane                                of setup in place of 0
5      passed                                        +8.4 ps, hold
                                                     +8.8 ps
10     a scan input into a spare flop, hold at FF    -0.2 ps (hold)     scan inputs padded for 15 ps more hold
11     passed                                        +1.8 ps, hold
                                                     +1.8 ps
14     lane select logic, an INVx1 on a 24 fF net    -28.5 ps           x1 drivers of nets spanning over 50,
       (145 ps at SS under the bound)                                   then 30 um, take x2
16     lane select logic, ``command_op`` to          -15.3 ps           (run 17) the lane's nets spanning over
       ``early_prefix``, an AND4x2 and an OR2x4                         35 um at twice the spacing: +2.8 ps, but
       on 25 to 27 fF                                                   a scan hop then lost 10 ps of hold
=====  ===========================================  =================  =========================================

Each layout run moved the lane's select logic, so a fix that closed one run's worst path met a new
one in the next. The release keeps run 16's layouts, rebuilt as run 20, and the bound's setup
stands open there (signoff/pending)::

  check         nominal  clock same  clock other    bound  worst path under the bound
  setup at SS     +25.8       -15.3        -14.8    -15.3  u_lane2/u_select.command_op[0]$_DFF_P_/QN -> u_lane2/u_select.early_prefix[156]$_DFF_P_/D
  hold at FF       +9.6        +3.0        +10.3     +3.0  rst_n -> rst_q$_DFF_P_/D
  xtalk bound: FAIL, setup -15.3 ps at SS, hold +3.0 ps at FF

The miss is inside the lanes and on no bus: the select logic's long nets (50 to 135 um, couplings
about half their load) hang on x2 and x4 drivers and lose up to 41 ps on one path when their
couplings count twice. The buses keep over 100 ps under the bound:

==========  ===========  =====  ==========================================  ====================  ===================
bus         flat nets    long   worst coupling share (net, lane pin)        setup at SS           hold at FF
==========  ===========  =====  ==========================================  ====================  ===================
window      662          603    0.829 ``_04210_`` (``win_data[164]``)       +259.2 > +226.5       +70.9 > +59.4
source      260          105    0.806 ``_02480_`` (``src_data[16]``)        +411.3 > +331.5       +78.2 > +66.9
spill       838          177    0.811 ``_02601_`` (``spill_outer_tx_mask``  +199.5 > +147.8       +73.4 > +60.9
                                ``[10]``)
status      240          150    0.591 ``_03363_`` (``stat_commit_last``)    +232.3 > +198.9       +58.9 > +53.8
result      328          0      0.609 ``net494`` (``rf_wr_be[0]``)          +106.1 > +104.8       +59.3 > +58.3
==========  ===========  =====  ==========================================  ====================  ===================

The nets whose couplings cost most are on the source bus (``src_data[31]`` of lane 0, +59.5 ps on
its stage at SS) and the window bus (``win_data[245]`` and ``[191]`` of lane 2, +47.0 and +46.9 ps).
The status bus, at twice the spacing, fell from a worst share of 0.855 (run 3) to 0.591, and its
costliest stage from +44.3 to +21.4 ps.

With every net's couplings bounded (``make xtalk-all``, a record with no target) setup is -69.9 ps
at SS, again in the lanes' select logic, and hold +0.4 ps at FF.

``make xtalk-fault`` (the window bus at three times its couplings, six at SS) takes the window bus
from +259.2 to +25.6 ps, which still passes: the target ends in error only because the bound fails
without the fault too. On these layouts the fault no longer shows the check failing by itself;
xtalk_bound_1 showed it on release 1.4's. Not covered, as in
xtalk_bound_1: timing windows, aggressors with faster edges than the victim, nets of 50 um or
less, and the lane alone in its placements.
