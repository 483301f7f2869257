Pin table 2
===========

The pin table of the integration notes (Pins and scan chains) gave func largest delays of 0.39 ns
on ``rf_*``, 0.55 ns on ``uop_*``, ``wakeup_*``, the resets, the test ports and scan, and 1.21 ns on
``s_axi_*``. The func SDC sets 350, 500 and 1,100 ps there, and the locked limits ask 0.35, 0.5
and 1.1 ns. ``scripts/pin_table.py`` turned an SDC delay into ns by dividing it by the SDC's
``clk`` period over the limits' ``period_ns``. That factor was 1,000 while both gave the same
period, and became 909 when the SDC moved to 909 ps and the limits kept the 1.0 GHz grade's
1.0 ns. Every func delay then came out 10% large, and the check against the limits was as loose:
a largest delay of 330 ps on the ``rf_*`` inputs read as 0.36 ns and passed against 0.35 ns.
Shift mode, at 10,000 ps in the SDC and 10.0 ns in the limits, was right.

The script now divides every SDC delay by 1,000 in both modes. Port delays are absolute and do
not follow the period, as the integration notes say of the two grades. The clock check, which had
used the same factor and so compared only the ratio of the two clocks, now fails a func ``clk``
period longer than the limits' and any other func clock out of ``clk``'s ratio to the limits
(``axi_clk`` must be 1,818 ps against 2.0 ns).

Run
---

The tables were written again from the top's final DEF of route_unit_25 (sha1 ``512c4e7bfa39``)
and chain reports traced by ``scripts/scan_chains.py`` in that DEF and in the lane's DEF of
route_lane_14 (sha1 ``28d1ade82fc8``)::

  python3 scripts/pin_table.py --def build/vperm/flow/results/asap7/vperm/base/6_final.def \
    --func-sdc constraints/vperm_func.sdc --shift-sdc constraints/vperm_shift.sdc \
    --limits signoff/vperm.limits.toml --chains build/vperm/scan_chains_routed.txt \
    --lane-chains build/vperm_lane/scan_chains_routed.txt

It ended::

  pin table: 965 pins, 963 on the edges (N 624, S 339), 25 rows; 6 chain rows, stitching traced in the DEF

Before the change the same command reproduced the notes' tables byte for byte. After it only the
func largest delays differ, in ns:

============================================  ======  =====  ========  =====
ports                                         before  after  SDC (ps)  limit
============================================  ======  =====  ========  =====
``rf_*``                                      0.39    0.35   350       0.35
``uop_*``, ``wakeup_*``, resets, test ports   0.55    0.50   500       0.5
and scan
``s_axi_*``                                   1.21    1.10   1,100     1.1
every port in shift                           3.00    3.00   3,000     3.0
============================================  ======  =====  ========  =====

Seen to fail
------------

Each bad input is a copy of the func SDC in a scratch folder, changed in one or two lines:

- the ``rf_*`` inputs' ``-max 350`` made ``-max 330``
- ``clk`` at 1100 ps and ``axi_clk`` at 2200 ps
- ``axi_clk`` at 2000 ps

Each run printed one line, in this order, and ended with exit status 1::

  pin table: FAIL func SDC gives rf_rd_data[0] 0 to 0.33 ns, the limits ask at most 0 and at least 0.35
  pin table: FAIL func SDC gives clk 1.1 ns, longer than the limits' 1 ns
  pin table: FAIL func SDC gives axi_clk 2 ns, not 1.818 ns (the limits' 2 ns at clk's ratio 0.909)

The script before the change passed the first copy with exit status 0 and 0.36 ns in the
``rf_*`` rows. A copy at the 1.0 GHz grade's periods (1000 and 2000 ps) passes and gives the
same tables as the func SDC.

Not checked
-----------

- The wide top is still not tabulated.
- The lane's chain report is not tied to the lane's DEF. The top's DEF holds the lanes as macros,
  so a stale lane report passes the stitching check on a new top DEF if the top's own chains are
  unchanged, and the chain reports must be traced again in the layouts that the table is made from.
