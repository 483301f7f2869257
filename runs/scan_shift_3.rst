Scan shift 3
============

The scan shift check of scan_shift_2 on the routed netlists of route_lane_5 and route_unit_12
(``make check-scan SCAN_STAGE=routed``).

====================  ===============================  ================================
level                 chains traced in the DEF         simulated
====================  ===============================  ================================
``vperm_lane``        16 chains, 3,444 flops           16 chains passed, 0 failed
``vperm``             76 chains, 16,170 flops, 2,394   76 chains passed, 0 failed
                      of them in the top
====================  ===============================  ================================

The lane now holds its outputs 40 ps past its mean clock arrival, and its chain 0 reached
``scan_out`` through nine buffers in the trial lane of route_lane_4, one more than the tracer
followed; it stopped with ``chain 0 reaches nothing after 216 flops``. The tracer now follows up to
24 buffers and inverters between two links.
