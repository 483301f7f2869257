Pin table 1
===========

First run of ``scripts/pin_table.py``, which writes the pin and chain tables of the integration
notes (Integration notes, Pins and scan chains). It read the top's final DEF of ``route_unit_10``,
the unit's two SDCs, the locked limits and the routed chain reports of both levels (those of
``scan_shift_2``), at commit ``bed537b`` with a modified work tree::

  python3 scripts/pin_table.py --def build/vperm/flow/results/asap7/vperm/base/6_final.def \
    --func-sdc constraints/vperm_func.sdc --shift-sdc constraints/vperm_shift.sdc \
    --limits signoff/vperm.limits.toml --chains build/vperm/scan_chains_routed.txt \
    --lane-chains build/vperm_lane/scan_chains_routed.txt

=====================================  ========================================
file                                   sha1
=====================================  ========================================
``vperm/.../6_final.def``              0b52dc2527391e0acb7f9ab95b44fe48f3cfd182
``vperm/scan_chains_routed.txt``       c7944ceea14c567490230ee27e076d12a7554d86
``vperm_lane/scan_chains_routed.txt``  7920d985e3c6bce17768c861cc78faffc4818e91
=====================================  ========================================

The DEF's sha1 is that of ``flat_2`` and ``handoff_1``, and it was the same before and after the
run. The run took 5.3 s and 79 MB, of which about 2 s go to tracing the chains. It ended::

  pin table: 965 pins, 963 on the edges (N 624, S 339), 25 rows; 6 chain rows, stitching traced in the DEF

Result
------

Every signal pin is on M5. The 624 north pins are the ``rf_*`` ports, 156 a lane, and each lane's
span lies west of the next lane's. The other 339 lie on the south edge between x 187.2 and
231.5 um. VDD and VSS are pins on M9 alone in the DEF, 39 straps of each net 3.2 um wide and
10.8 um apart. No pin lies on an edge other than its group's, and every port delay in both SDCs
equals its locked limit (0.35 ns on ``rf_*``, 0.50 ns on ``uop_*``, ``wakeup_*``, the resets and
the test ports, 1.10 ns on ``s_axi_*``, 3.0 ns on every port in shift, and 0 as the least
delay). Each of the 76 chains is stitched in the DEF as the chain reports give it, chains 0 to 63
through their lane chains.

Seen to fail
------------

Each bad input is a copy in a scratch folder, changed in one place:

- a DEF with a pin ``spare_in`` added
- a DEF with ``rf_rd_data[0]`` moved 3 um into the die
- a DEF with ``uop_valid`` moved to the west edge
- a DEF cut off inside its PINS section
- a DEF whose net into lane 0's ``scan_in[0]`` goes to lane 1's instead
- limits asking 0.40 ns on the ``rf_*`` inputs
- a func SDC with ``-clock axi_clk`` in place of the mean-arrival reference on one line
- a DEF path that does not exist
- a chain report cut after four chains

Each run printed one line, in this order, and ended with exit status 1::

  pin table: FAIL pin spare_in falls into no group
  pin table: FAIL pin rf_rd_data[0] lies on no edge, not on one edge of the die
  pin table: FAIL pin uop_valid of uop_* lies on W, expected S
  pin table: FAIL .../bad/truncated.def ends before END DESIGN
  pin table: FAIL chain 0 reaches nothing after 216 flops, not one link
  pin table: FAIL func SDC gives rf_rd_data[0] 0 to 0.35 ns, the limits ask at most 0 and at least 0.4
  pin table: FAIL .../bad/func.sdc:53: cannot read 'set_input_delay -clock axi_clk -max 1100 $axi_inputs'
  pin table: FAIL no DEF at .../bad/missing.def
  pin table: FAIL .../bad/chains_short.txt: expected 76 chains and a summary line

The unchanged copy of the DEF gave the same tables as the DEF in ``build/``.

Figures read for the notes
--------------------------

The power figures of the notes come from the sign-off reports of ``signoff_lane_2`` and
``signoff_unit_4``. Their instance lists give each SRAM 5.52 to 5.57 mW from its Liberty view and
each lane instance 0 mW. The lane's total (18.2767 mW) exceeds the sum of its instances
(15.2767 mW) by exactly 3.0 mW, and the top's total (110.92 mW) exceeds the sum of its instances
and the four lanes at 18.28 mW by 6.0 mW. Both are the limits' ``macro_mw`` of 1.5 mW, which the
sign-off adds to each SRAM instance. Each SRAM is therefore counted at about 7.0 mW in both drop
runs, and the lanes at exactly their measured power. The record of ``drop_sum_3`` puts the 6.0 mW
down to the lanes' timing views instead.

Not checked
-----------

- The pin layers are listed, not judged against a rule.
- The chain reports hold no checksum of the DEF they were traced in. They were written after the
  DEF, and the script traces the chains in the DEF again.
- The lane's own pins are not tabulated.
- The supply ports on M8 exist only in the hand-off LEF, which the script does not read.

Run again on route_unit_12 (top DEF sha1 ``7e595dff19f8``) with the chain reports of scan_shift_3,
it gives the same tables; only the sha1 in the note above them differs.
