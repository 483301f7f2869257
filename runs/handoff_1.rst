Hand-off views 1
================

First build of the hand-off folder with ``make handoff`` (``handoff.mk``), on the layouts of
``route_unit_10`` (top ``6_final.def`` sha1 ``0b52dc252739``) and ``route_lane_3`` (lane
``b16394cd0c78``) and the flat timing of ``flat_2``, which read the same two DEFs. The commit is
``b0c8c9c`` with a modified work tree, so the manifest names it
``b0c8c9c8d24dccc02724ed4761e700bc843875eb+modified``. The build went into a separate folder
(``HANDOFF_DIR``) and, as a second run, from a copy of the final files in another build folder
(``BUILD``). Both runs gave the same 32 files, sha1 for sha1.

Views
-----

=================================  ===========  ============  ======================================
file                               bytes        sha1          made from
=================================  ===========  ============  ======================================
``vperm.gds``                      68,457,230   cbca54a50498  top's final GDS, lanes merged
``vperm.lef``                      160,103      49bcf1d4e671  router's abstract, supply ports added
``vperm_slow.lib``                 2,319,077    c2281f3ed5e2  both levels, SS
``vperm_typical.lib``              2,378,847    0e5f8cb4bb4d  both levels, TT
``vperm_fast.lib``                 2,416,468    a37c530b0d4d  both levels, FF
``netlist/vperm.v``                2,392,535    60d6cbc7bfd5  top
``netlist/vperm_lane.v``           2,665,855    0e87407c2fa7  lane
``spef/vperm.spef``                33,886,573   c51a81e519d9  top
``spef/vperm_lane.spef``           26,840,948   328065f2caed  lane, for each of the four instances
``sdc/vperm_func.sdc``             3,437        02d9cf427ad6  constraints/
``sdc/vperm_shift.sdc``            2,281        734fb39d01a5  constraints/
``lane/vperm_lane_func.sdc``       2,564        7ff0b605998f  constraints/
``lane/vperm_lane_shift.sdc``      1,251        e68e2f2b2b4d  constraints/
``lane/budgets.csv``               441          d2dbef49175a  Lane port budgets
``lane/vperm_lane.lef``            149,242      f28a9558ce51  lane's views
``lane/vperm_lane_slow.lib``       2,375,776    5bd2524efb20  lane's views
``lane/vperm_lane_typical.lib``    2,421,737    48d9d4195a1b  lane's views
``lane/vperm_lane_fast.lib``       2,428,998    557d6db852a1  lane's views
``htree/``, three scripts          11,253                     flow/vperm/
``htree/clock_taps_slow.txt``      681          9d73889e3edf  top's tap report
``htree/clock_taps_fast.txt``      681          a228fff6a7b2  top's tap report
``flat/``, four runs               539,586                    ``flat_2``, summary and paths
``notes.txt``                      5,223        0ce9cd72953b  hand-off rules
=================================  ===========  ============  ======================================

The LEF script printed::

  vperm LEF: 422.696 x 83.412 um, 963 signal pins on the edge (963 on M5)
  vperm LEF: VDD ports 44 on M8, 39 on M9
  vperm LEF: VSS ports 43 on M8, 39 on M9
  vperm LEF: no signal net routed on M8 or M9
  vperm LEF: obstructions on M1, M2, M3, M4, M5, M6, M7, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP

The router's abstract had VDD and VSS on M9 alone and obstructed M1 to M9 over the whole die, so
M9 pins lay under an M9 obstruction. The script adds the M8 straps and drops the M8 and M9
obstructions. Note that the strip's M8 pair is 0.24 um wide in the DEF, against the 0.3 um that
the top's grid script names.

Read-back
---------

``make handoff-check`` on the folder::

  pass  manifest: 32 files match their size and sha1, made from the current layouts
  pass  netlist, LEF, Liberty, SPEF, func SDC: top linked with 4 lane views and 4 SRAMs; 161 drivers
        without parasitics, all on nets without load; func SS setup 19.8 ps, hold 32.0 ps; 963 ports
        match the LEF and the three Liberty cells
  pass  flat netlist, SPEF per lane, shift SDC: both netlists linked, 21097 cells a lane, 12 SRAMs;
        SPEF on the top and on each lane, 23 drivers without parasitics, all on nets without load;
        shift SS setup 6400.4 ps, hold 29.0 ps
  pass  GDS cell tree: top cell vperm, 422.696 x 83.412 um, vperm_lane placed 4 times,
        fakeregfile_64x64 placed 12 times (netlists: 12); fakeregfile_64x64 holds no shapes;
        217 of 334 cells hold each of their shapes twice
  pass  Liberty corners: three libraries of one cell vperm with the same arcs (974 clock to output,
        418 setup, 418 hold); mean clock to output in ps: slow 686.6, typical 470.9, fast 348.7
  pass  lane budgets: 7 rows of budgets.csv match lane/vperm_lane_func.sdc and _shift.sdc
  readback: 6 passed, 0 failed

The SRAM count is twelve, four in the top's transpose buffer and two in each lane, in both
netlists and in the GDS.

The 23 drivers without parasitics in the flat read are ``CON`` outputs of full adders
(``FAx1``) in the top whose carry nothing reads, which ``flat_2`` called tie cells. With the lanes
as views, 138 more appear: the lane outputs that the top leaves open, ``spill_outer_tx_*`` of
lanes 0 and 3 (67 each) and ``src_valid`` of every lane. None of the 161 nets has a load.

Timing models
-------------

The models carry the SDC's derates and are written with ``scan_en`` and ``test_mode`` free, as
the lane's views are. Their minimum periods of ``clk`` are 980.2 ps (SS), 689.3 ps (TT) and
548.8 ps (FF), and of ``axi_clk`` 489.8, 338.5 and 256.7 ps. The SS figure hides lane 0's
+1.6 ps path of ``flat_2``: the same flat netlist and SPEF give that path +27.0 ps when the func
SDC is read without ``SIGNOFF_MODE``, the same as in lanes 1 and 2, and +1.6 ps (a period of
998.4 ps) with it. Lane 0's four slower cells of ``flat_2`` therefore appear only when the SDC sets
the case analysis of ``scan_en`` and ``test_mode``. A core that times the unit from the model sees 980.2 ps.

When the top is linked with the lane's views, the router also warns that the tied lane inputs
(``lane_index``, ``scan_en`` and the outer spill inputs of lanes 0 and 3) may switch gates inside
a lane in ways that a view cannot show.

Checks seen to fail
-------------------

- Budget table: a copy of the lane's func SDC with 450 ps on ``rf_inputs`` failed on each of the
  three ports, and a shift SDC with a delay line lacking its value failed as unparsed.
- LEF script: an abstract with ``clk`` moved off the edge, a strap list without the M8 straps of
  VDD, and a DEF with one signal wire moved to M8 each failed.
- Manifest: a flat-inputs DEF differing from the top's, a start checksum that no longer matched
  its layout file, a tap report older than the top's DEF, and an edited SDC copy each stopped it.
- Read-back: a folder with the top's SPEF as the lane's, a fast model copied from the slow one, a
  LEF without ``clk``, a GDS with one lane deleted and a lane SDC at 450 ps failed all six checks
  (0 passed, 6 failed).
- ``make handoff BUILD=`` a folder without layouts stopped at the first missing final file.

Not checked
-----------

- The GDS was not checked against a rule deck, and its shapes were not compared with the LEF or
  the DEF. ``fakeregfile_64x64`` is an empty cell, since the kit has no layout for it.
- The standard cells and vias that the top shares with the lane hold each of their shapes twice
  in the merged GDS. All 271 hold exactly twice the shapes that they hold in the lane's own GDS,
  where no cell holds its shapes twice. Every extra shape is an exact duplicate, and the lane's
  own cell is unchanged. The GDS is therefore larger than it needs to be. The merge step was not
  changed.
- The models' arcs were not compared with the flat timing, only their order across corners.
- The unit SDCs source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which the
  folder does not hold.
- The H-tree scripts were copied, not run. The tap and flat reports were copied, and the manifest
  only checks that they come from the same layouts.

Times
-----

On four threads, from an empty folder: checksums and copies 2 s, LEF 2 s, each model about 14 s,
budget table and manifest 3 s, read-back 23 s, 73 s in all. ``make handoff`` on a built folder runs
only the read-back (23 s), and ``make handoff-check`` takes 20 s.
