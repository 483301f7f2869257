Hand-off views 2
================

``make handoff`` on the layouts of route_unit_12 (top ``6_final.def`` sha1 ``7e595dff19f8``) and
route_lane_5 (lane ``3fbf8a86e2d2``), with the flat timing of flat_4, which read the same two DEFs.
The views were built at commit ``f7ed57b`` with the read-back fix of ``c927e0b`` in the work
tree; this run at commit ``d92486a`` (clean work tree) rewrote the manifest and read every view
back, in 30 s. Method, checks seen to fail and what is not read are as in handoff_1.

Views (from ``build/handoff/manifest.csv``):

=================================  ===========  ============  ======================================
file                               bytes        sha1          made from
=================================  ===========  ============  ======================================
``htree/clock_taps_fast.txt``      681          ac0912a83599  top
``htree/clock_taps_slow.txt``      681          ce5b87ee66f3  top
``lane/budgets.csv``               606          d8a7daf43d55  repository
``lane/vperm_lane.lef``            149,242      f28a9558ce51  lane
``lane/vperm_lane_fast.lib``       2,352,541    32a59c776262  lane
``lane/vperm_lane_func.sdc``       3,144        e6fd5335310d  repository
``lane/vperm_lane_shift.sdc``      1,634        01183d3d5b59  repository
``lane/vperm_lane_slow.lib``       2,331,856    f3bd247f9d6f  lane
``lane/vperm_lane_typical.lib``    2,360,077    57f0d4814f69  lane
``netlist/vperm.v``                1,913,228    5f3ad606e521  top
``netlist/vperm_lane.v``           2,726,572    976b4f6d3bb0  lane
``notes.txt``                      5,214        103734e4ad37  repository
``sdc/vperm_func.sdc``             3,437        02d9cf427ad6  repository
``sdc/vperm_shift.sdc``            2,281        734fb39d01a5  repository
``spef/vperm.spef``                30,767,905   8c5c1b4c6667  top
``spef/vperm_lane.spef``           27,024,749   b94ca73b7f83  lane
``vperm.gds``                      64,461,864   fa1946f02bf3  both levels
``vperm.lef``                      160,103      49bcf1d4e671  top
``vperm_fast.lib``                 2,366,495    8eba245d5270  both levels
``vperm_slow.lib``                 2,218,096    ec35b630bebe  both levels
``vperm_typical.lib``              2,304,897    27ce5aafeeff  both levels
``htree/``, three scripts          11,321                     flow/vperm/
``flat/``, four runs               547,237                    flat_4, summary and paths
=================================  ===========  ============  ======================================

Read-back (``make handoff``, fresh sessions)::

  Read-back of build/handoff
  
  commit d92486af40583ec3711cfe01d519b061f101d0f5
  top 6_final.def sha1 7e595dff19f8e8d67a780134c3a7c0246e96cc90
  lane 6_final.def sha1 3fbf8a86e2d2fd3ee1680523305279b50581b7ed
  
  pass  manifest: 32 files match their size and sha1, made from the current layouts
  pass  netlist, LEF, Liberty, SPEF, func SDC: top linked with 4 lane views and 4 SRAMs; 161 
  drivers without parasitics, all on nets without load; func SS setup 12.3 ps, hold 34.4 ps; 963 
  ports match the LEF and the three Liberty cells
  pass  flat netlist, SPEF per lane, shift SDC: both netlists linked, 21916 cells a lane, 12 SRAMs; 
  SPEF on the top and on each lane, 23 drivers without parasitics, all on nets without load; shift 
  SS setup 6364.1 ps, hold 30.2 ps
  pass  GDS cell tree: top cell vperm, 422.696 x 83.412 um, vperm_lane placed 4 times, 
  fakeregfile_64x64 placed 12 times (netlists: 12); fakeregfile_64x64 holds no shapes; 220 of 342 
  cells hold each of their shapes twice
  pass  Liberty corners: three libraries of one cell vperm with the same arcs (974 clock to output, 
  418 setup, 418 hold); mean clock to output in ps: slow 631.5, typical 440.6, fast 330.5
  pass  lane budgets: 10 rows of budgets.csv match lane/vperm_lane_func.sdc and _shift.sdc
  
  Not read:
    htree/*.tcl: scripts of the router's clock tree hooks, copied, not run
    htree/clock_taps_*.txt and flat/*/*.txt: reports, copied; only their layouts were checked
    vperm.gds: layers and shapes are not compared with the LEF or the DEF, and no rule deck is run
    vperm_*.lib: arcs are not compared with the flat timing; only their order across corners is
  
  readback: 6 passed, 0 failed

The lane holds 21,916 cells in the flat read (21,914 placed cells and its two SRAMs). The 161 and
23 drivers without parasitics are the same unloaded nets as in handoff_1. The read-back's func
setup of +12.3 ps comes from the top linked with the lane's timing views, not from sign-off
(+17.1 ps in signoff_unit_5).
