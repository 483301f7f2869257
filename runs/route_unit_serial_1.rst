Top route SERIAL 1
==================

The SERIAL mode bit as a metal-only ECO of route_unit_18 (``make unit-eco-gds``,
``NUM_CORES=8``), the top of release 1.3. The edit script ``flow/vperm/eco_serial.tcl`` takes
19 spares of groups g02 and g01 and only connects and disconnects pins. The ECO stage reroutes the
touched nets incrementally, and the stock final report and GDS steps follow. Its final DEF has sha1
``44973dbbb6d8``, from route_unit_18 (``c7c12affb771``).

.. image:: route_unit_serial_1.png
   :width: 600
   :alt: the unit's parts: die outlined white, lanes 0 to 3 blue, SRAMs orange, the top region
         and channels grey, the top's clock wires on M6 and M7 magenta

The picture (``make unit-picture``) shows the die, the four lanes, the twelve SRAMs, the top region
with its channels and strips, and the top's clock wires on M6 and M7, the H-tree among them.

Figures
-------

====================================  ============================================================================
figure                                value
====================================  ============================================================================
spares taken                          19 (15 of g02, 4 of g01), 2 of them flops
cells added, removed, moved, resized  0, 0, 0, 0 (sign-off ``frozen``)
nets rerouted                         40, 17 of them new
layers touched                        M1 to M7; M8, M9 and every base layer kept
stage time                            3.7 s (read 2.0, edits 0.4, global route 0.6, detailed route 0.6, write 0.1)
router markers                        0
flow's own SS setup, FF hold          -18.4 ps and +0.2 ps against the lane's budget views, as
                                      route_unit_18 (-18.4 and +0.2)
====================================  ============================================================================

Slack of the changed endpoints in the flat timing of both levels, route_unit_18 (before) against
this layout (after), in ps. The flops ``spare_g02_01`` and ``spare_g02_02`` are ``serial_data``
and ``serial``, tied spares before the edit.

==============================  ===============  ==============  ==============  =============
endpoint                        setup SS before  setup SS after  hold FF before  hold FF after
==============================  ===============  ==============  ==============  =============
``spare_g02_01/D``              untimed          +538.8          untimed         +19.1
``spare_g02_02/D``              untimed          +491.5          untimed         +42.5
``uop_ready`` register, D       +60.1            +53.1           +39.5           +39.4
``s_axi_rdata[2]`` register, D  +306.1           +128.7          +22.0           +30.6
``s_axi_bresp[1]``              +543.7           +417.6          +120.8          +163.3
``s_axi_bvalid``                +557.8           +502.4          +114.2          +133.3
==============================  ===============  ==============  ==============  =============

The figures come from ``flow/flat_timing.tcl`` in ``make flat-timing``, with the endpoints of
``flow/vperm/eco_endpoints.txt``: run flat_9 on this layout with route_lane_9, and flat_8 again
with ``RELEASE_VARIANT=base FLAT_DIR=build/flat_base`` on route_unit_18, where every other figure
repeated flat_8's. In shift
mode the same endpoints hold at least +19.1 ps of hold at FF. The worst setup and hold of the
whole unit are unchanged at +2.9 ps (inside lane 0) and +18.0 ps in the flat timing, and the top's
own sign-off timing keeps +26.7 ps of setup and +9.4 ps of hold, as route_unit_18 did.

Cells taken
-----------

.. include:: eco_record_1.rst

Notes
-----

- A first edit put the ready term after the OA211 that drives the ``uop_ready`` register. The
  AND2 there took 37 ps from the accept path, and the top's setup fell to +15.4 ps at SS. The
  term now enters the OA211's tag-room input, and the path keeps +53.1 ps in the flat timing.
- The write data port first reached ``serial_data`` through two gates alone, which missed hold by
  17 ps at FF in shift mode. The group's BUFx2, BUFx4 and XOR2 now delay it.
- g02 has no free buffer left after the edit. The nearest free ones are g01's, about 28 um away.
