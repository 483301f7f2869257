Cell shares at placement 4
==========================

``scripts/cell_shares.py`` counts, in a placed or routed DEF, the SLVT share
of the cells (limit 32%) and the area of the hold buffers that repair inserts
(named ``hold`` and a number) as a share of the cell area (limit 8%). Taps,
fill and decap cells are left out, and the SRAMs and lanes are macros.

===========  ============  ===========  ==================  =========
level        cells         SLVT share   hold buffer share   run
===========  ============  ===========  ==================  =========
vperm_lane   19,711        10.6%        0.0%                place_4
vperm        15,280        2.5%         0.0%                place_4
===========  ============  ===========  ==================  =========

Placement repair swaps flavours by slack, so the lane's SLVT share rises from
2.6% at synthesis to 10.6%. No hold buffer exists before the clock tree, so
the hold figure says nothing yet: it becomes meaningful on the routed
databases.

The script was seen to fail on two bad inputs made from the lane's DEF of
place_4:

::

  every R cell turned SL:
  FAIL  SLVT share of cells: 87.5% (limit 32%)
  cell shares: 1 passed, 1 failed

  every buffer and inverter renamed as a hold buffer:
  FAIL  hold buffers, share of cell area: 11.8% (limit 8%)
  cell shares: 1 passed, 1 failed
