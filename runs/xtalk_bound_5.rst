Crosstalk bound 5
=================

The crosstalk bound (couplings of nets longer than 50 um twice at SS and none at FF, clock nets both
ways) on the layouts of release 1.8, both products, as the ``xtalk-bound`` step of ``make signoff``
runs it (``make xtalk-inputs xtalk-bound``, and the same with ``PRODUCT=vperm_wide``). The every-net
record (``make xtalk-all``) and the fault target (``make xtalk-fault``) were not run on these
layouts.

Current product (route_lane_16, route_unit_27)
----------------------------------------------

::

  check         nominal  clock same  clock other    bound  worst path under the bound
  setup at SS     +25.9        +7.7         +5.0     +5.0  rst_n -> u_lane0/u_read.rf_rd_req$_SDFF_PP0_/D
  hold at FF      +10.4        -4.1         -3.9     -4.1  u_lane0/u_write.rf_wr_data[5]$_DFFE_PP_/QN -> u_lane0/u_read.data[59]$_DFFE_PP_/SI

  bus     pins      nets  long  ratio  net (lane pin)                                   setup at SS        hold at FF
  window  win_*      625   610  0.842  _04219_ (u_lane2/win_data[173])              +144.0 > +128.4     +75.4 > +61.5
  source  src_*      260   132  0.815  _03248_ (u_lane3/src_data[7])                +402.6 > +326.0     +86.1 > +73.7
  spill   spill_*    685   176  0.738  _02629_ (u_lane0/spill_outer_tx_mask[38])    +237.3 > +186.2     +83.3 > +78.8
  status  stat_*     240    72  0.718  _02534_ (u_lane0/stat_mask_count[5])         +179.5 > +158.2     +66.6 > +59.0
  result  rf_wr_*    328     0  0.684  net463 (u_lane3/rf_wr_addr[4])               +117.5 > +113.7     +74.8 > +74.8

Setup passes at +5.0 ps. Hold fails at -4.1 ps on one scan hop inside each lane, from
``u_write.rf_wr_data[5]`` to ``u_read.data[59]``/SI, which keeps +10.4 ps in the flat timing
(flat_17). Its two registers take their clock through different long nets of the lane's tree
(``clknet_2_1__f_clk`` and ``clknet_leaf_0_clk``, 64 and 76 um routed), and the bound moves those
nets' sinks by up to 22 ps at FF. A padding of scan hops across long clock nets to 20 ps at global
route did not reach it, since global routing had estimated the hop over 20 ps (route_lane_16). On
release 1.7's layouts the bound passed at +8.7 / +7.1 ps (xtalk_bound_4). Listed in signoff/pending.

Wide-pitch product (route_wide_lane_3, route_wide_3)
----------------------------------------------------

::

  check         nominal  clock same  clock other    bound  worst path under the bound
  setup at SS     +22.1        -9.8        -22.2    -22.2  u_tbuf.row_skew[0]$_DFF_P_/QN -> u_tbuf.win_data_west[210]$_DFF_P_/D
  hold at FF       +9.4        +0.3         +7.4     +0.3  u_tbuf.win_data_east[252]$_DFF_P_/QN -> spare_g09_01/SI

  bus     pins      nets  long  ratio  net (lane pin)                                   setup at SS        hold at FF
  window  win_*     1217   120  0.845  net3549 (u_lane1/win_data[179])              +229.5 > +180.6     +80.0 > +66.7
  source  src_*      260   230  0.783  _03291_ (u_lane3/src_data[50])               +378.9 > +294.7     +69.1 > +49.4
  spill   spill_*    938   304  0.769  _02764_ (u_lane1/spill_inner_tx_mask[40])     +162.9 > +91.7     +85.1 > +80.7
  status  stat_*     240    98  0.619  _03124_ (u_lane2/stat_mask_count[10])         +144.8 > +73.5     +61.1 > +57.1
  result  rf_wr_*    328     0  0.621  net493 (u_lane3/rf_wr_be[0])                 +113.1 > +112.9     +64.0 > +64.0

Hold under the bound now passes at +0.3 ps (-9.7 ps on release 1.7's layouts, -0.2 ps on release
1.6's). Setup fails at -22.2 ps (-25.1 ps on release 1.7's), inside the top's window logic from
``u_tbuf.row_skew[0]``, when the clock nets' couplings count at the other factor than the data
nets'. Every bus between the levels keeps over 70 ps of setup and 49 ps of hold. Listed in
signoff/pending.
