Scan shift 2
============

The scan shift check on the routed netlists (``make check-scan SCAN_STAGE=routed``), as
``make signoff`` runs it. The netlists are written from each level's final database without taps
and fill (``build/vperm_lane/routed.v``, ``build/vperm/routed.v``), and each chain is traced in
the same level's routed DEF. The layouts are those of ``route_lane_3`` and ``route_unit_10``.

====================  ===============================  ================================
level                 chains traced in the DEF         simulated
====================  ===============================  ================================
``vperm_lane``        16 chains, 3,444 flops           16 chains passed, 0 failed
``vperm``             76 chains, 16,170 flops, 2,394   76 chains passed, 0 failed
                      of them in the top
====================  ===============================  ================================

Two fixes came before the first routed run. The DEF reader took the coordinates of a routed
net's wiring for connections; it now stops at a net's first option. And timing repair had put a
clock inverter (``CKINVDCx16``) on one lane chain, which the tracer did not pass; it now passes
``CKINV`` and ``CKBUF`` cells as it passes ``INV`` and ``BUF``. The check's failure on a netlist
with one chain cut was shown on the placed netlists (``scan_shift_1``); the routed run uses the
same testbench and verdict.
