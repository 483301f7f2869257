Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from a
reading of the plan. Each row gives the failing case, its severity, what the
specification does about it, and the test or run that covers it. Bench runs
are named by their plusargs (Agassiz-VPERM verification plan, Runs).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - cover
   * - 1
     - One slide with every read granted and a slot every cycle: if a beat
       waits for its whole buffer and then for a slot offered six cycles
       ahead, beat 7 is written 18 cycles after its last window, and a
       gather's beat 0 about 67.
     - serious
     - A beat leaves its buffer after its last window, passes the result
       queue in two cycles, and takes a slot committed from its announcement
       before it arrives. The stage table fixes every edge from the bank read
       in ``r`` to the write in ``r+7`` (specification, Stage table).
     - RTL assertions in the lane on every beat (a committed beat is complete
       in the queue before its read, and is written exactly six cycles after
       its slot); bench check on every micro-op that wakeup leads the last
       write by exactly three cycles, with slots every cycle (``workload``)
       and withheld (``contention``)
   * - 2
     - A compress that keeps byte 0 of every row needs eight rows in result
       beat 0, and one that keeps only bytes 248 to 252 moves lane 3 bytes
       into lane 0, three spill hops away.
     - serious
     - Every lane receives the whole mask over the spill links, and the top
       sends the base count of each source row. Each source row is read once,
       and a second time only when its kept bytes cross into the next beat,
       so compress stays within 16 window cycles and no data byte crosses a
       spill link (specification, Windows, Compress and expand).
     - ``compress`` (the three directed masks, counts of 0, 8 and 256 bytes,
       random masks at every width); compress in ``random`` and ``workload``
   * - 3
     - The top's ``clk`` sinks balanced to the lanes' own insertion only:
       window, command and source paths from the top into lane 1 miss hold by
       about 35 ps at both corners.
     - serious
     - The top's sinks are balanced to the lane sinks as seen from the
       ``clk`` pin, arm included, at SS and FF (specification, Clocking).
     - Flat timing at SS and FF with extracted parasitics (run flat_1): hold
       from the top into the lanes +64 ps and from the lanes to the top
       +36 ps at FF. The top's own branch still lands 44 ps after the lane
       sinks at SS (run route_unit_1), which hold repair covered
   * - 4
     - A stock ``axi_clk`` tree reaches its sinks about 280 ps before the
       top's ``clk`` sinks, and its chains' scan ports were timed to ``clk``.
     - serious
     - The ``axi_clk`` tree is padded to within 30 ps of the top's ``clk``
       sinks, and the ``axi_clk`` chain's scan ports are timed to ``axi_clk``
       (specification, Clocking; shift constraints).
     - Tap report and flat timing with both clocks' sink arrivals (runs
       route_unit_1, flat_1): ``axi_clk`` sinks within 19 ps of the top's
       ``clk`` sinks at SS and 3 ps at FF
   * - 5
     - Partitions of 30,300 um2 in a 380 x 76 um outline sit near 66%, not
       54%.
     - serious
     - The outline is derived from the synthesized areas at 54% partition
       utilization (Integration notes, Outline).
     - The floorplan scripts and the CI floorplan check (54% utilization,
       channels at most 10 um, 2 um edge strips)
   * - 6
     - A slide up by 3 bytes writes lane 0 beat 0 with enables 0xF8; a queued
       beat whose enables are lost overwrites bytes 0 to 2.
     - minor
     - Enables travel in a 64 x 8 flop array beside the queue SRAM, on the
       queue's pointer.
     - ``contention`` (slide up by 3 with slots withheld, enables and
       register contents checked)
   * - 7
     - Back-to-back short micro-ops hold a buffer for 20 to 28 cycles, so two
       buffers already sustain 16 cycles per micro-op.
     - minor
     - The specification derives the lifetime (first window ``r1+4`` to last
       window ``r2+4``) and states that no write-slot pattern makes two
       buffers stall, because the queue takes every finished beat. The count
       follows the size rule (specification, Result buffers and queue).
     - Cell counts at the first synthesis; ``workload`` figures
   * - 8
     - Rows alone are read, which unskewed banks serve; the skew adds a
       rotator on each side, and lanes that deliver out of step would collide.
     - minor
     - Kept, since the requirements ask for skewed banks. No access uses the
       column form. The sequencer loads only rows that every lane has staged,
       so lanes never deliver out of step, and the cost is two 4-way
       rotations of 256 bits (specification, Transpose-buffer skew).
     - ``contention`` (one lane refused far more often than the others); the
       top's cell count
   * - 9
     - The lane's drop run is fed over its whole M5 pins and the top's stops at
       its via landings, so the strap between landings is in neither run.
     - minor
     - The lane's run is fed only at the landings, and the top's at bump
       positions on M9 (specification, Floorplan and sizes).
     - The lane's run is fed at the top's 780 landings a rail
       (scripts/lane_sources.py) and the top's on the M9 straps under the
       bumps (scripts/bump_sources.py). Runs signoff_lane_3, signoff_unit_5
       and drop_sum_4: 0.46% and 1.69% on VDD, 0.44% and 1.69% on VSS, 2.14%
       summed on each rail
   * - 10
     - Locked cell ceilings of twice each estimate let a lane of three times
       its estimate pass.
     - minor
     - None: synthesis settings alone move the count by about half. The size
       is held by the sizing rule and the counts recorded in the README.
     - Cell counts in runs/ and the README
   * - 11
     - With 500 ps budgets ``uop_ready`` can not fall in the cycle ``rst_n``
       falls, so a micro-op offered then is taken at the edge where the
       sequencer clears.
     - minor
     - Each level resets from a registered copy of its pin, ``uop_ready`` is a
       register cleared once ``rst_n`` is sampled low, and a micro-op taken at
       that edge is discarded (interface specification, Resets).
     - ``reset_core`` (``uop_valid`` held across the reset edge at several
       points) and ``reset_axi`` (AXI valids held), each with an access in
       the first cycle after the reset
   * - 12
     - The outer spill inputs of lanes 0 and 3 lie on the die boundary with no
       room for tie cells.
     - minor
     - 2 um strips of top area at the east and west ends hold the ties, which
       read as an idle link.
     - CI floorplan check of the end strips; ``compress`` results in lanes 0
       and 3

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - cover
   * - 13
     - A compress that keeps 8 bytes leaves lanes 1 to 3 and beats 1 to 7
       without a valid byte. If only beats with valid bytes are written, those
       lanes never commit a last beat and the wakeup never comes.
     - serious
     - Every micro-op writes all eight beats in every lane, with enables clear
       where nothing changes. Tail bytes of a compress are zero, or kept with
       TAIL_KEEP (specification, Micro-ops).
     - ``compress`` with kept counts of 0, 8 and 256 bytes, both tail modes
   * - 14
     - A gather's source is refused for 30 cycles while a younger instruction
       writes it, and the gather mixes old and new beats.
     - serious
     - Every register a micro-op reads must stay unchanged until its
       ``wakeup_valid`` (specification, Register file rules; interface
       specification, Micro-op issue).
     - ``hazard`` (long refusals, an outside write to a source in the cycle of
       its wakeup, and a dependent micro-op issued right after a wakeup)
   * - 15
     - The top's drop run sees only its own cells and four SRAMs, though all
       lane current flows through its grid.
     - serious
     - The top's run carries each lane as a macro with the lane's measured
       workload power, drawn at the via-stack landings (specification,
       Floorplan and sizes).
     - The top's whole run (signoff_unit_5) carries 109.9 mW: the four
       lanes at their measured 18.29 mW each (signoff_lane_3), the four SRAMs
       and the top's own cells, so its current is the whole unit's
       (drop_sum_4). Where the
       command draws a macro's current inside the macro is its own choice
   * - 16
     - A counter is accessed over AXI4-Lite while ``rst_n`` holds the
       counters in reset. The port takes the access and returns a reset value
       with OKAY, or acknowledges a write that is lost.
     - minor
     - While the core is in reset, a counter read is answered SLVERR with
       zero, and a counter write is always SLVERR (interface specification,
       Registers and Resets).
     - ``reset_core``, which reads UOPS during each of its core resets longer
       than one cycle (ten of twelve) and expects SLVERR with zero. ``axi``
       writes every counter, outside reset, and expects SLVERR

SERIAL change review
--------------------

The plan of the SERIAL change of release 1.3 (Agassiz-VPERM SERIAL mode
bit) was reviewed, with the requirements, by a reviewer who had no part in
the change, before its patch was complete. The cases worked through were a
write during traffic, each reset alone, the bit's path between ``axi_clk``
and ``clk``, the reach of the spare groups to the changed cone, and hold on
the new paths. The gate functions of the edit, the cycle rules of the plan,
every AXI ordering of the write and the four-state start were found
correct. Runs are named by their plusargs on the patched bench, and layout
figures by their run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - cover
   * - 1
     - The release 1.2 bench on the patched RTL: ``axi`` writes
       0xFFFF_FFFD to MODE and expects 0x1 back, where SERIAL now reads 0x5,
       and ``random`` and ``axi`` write random data to MODE in mid-traffic,
       so SERIAL is set at random with no check of its rule.
     - serious
     - The model reads MODE as ``{SERIAL, TAIL_KEEP, OOB_KEEP}`` with
       SERIAL's own timing, and the bench checks ``uop_ready`` against the
       rule in every cycle in which SERIAL is in effect, in every run. The
       locked throughput figures are measured with SERIAL clear.
     - every run; ``workload`` still gives 16.000 and 64.000 cycles per
       micro-op
   * - 2
     - The multicycle path of ``serial_data`` was set from the whole of
       ``axi_clk``, so the path from ``s_axi_wready``, which holds off a
       take at the middle ``clk`` edge, was timed in 2 ns instead of 1 ns,
       and the plan's "never read" did not hold for a data-first write.
     - serious
     - The exception covers only ``s_axi_wvalid`` and ``s_axi_wdata[2]``
       to ``clk``, and the argument is restated: a value taken at the
       middle edge is taken again at the next ``axi_clk`` edge, or the take
       is off because ``s_axi_wready`` is low (SERIAL mode bit, RTL change).
     - sign-off timing of the variant (exceptions and slack), and the RTL
       assertion that no data is taken while a response is held
   * - 3
     - ``set_multicycle_path -hold 1`` without ``-end`` counts in
       ``axi_clk`` periods and put the functional hold check 1 ns before
       the launch edge, so a 20 ps hold miss at FF showed only in shift
       mode.
     - minor
     - ``-hold 1 -end``
     - flat timing of route_unit_serial_1: +19.1 ps of hold at FF on
       ``spare_g02_01/D``
   * - 4
     - The plan still gave two gates on the write data's hold path, the
       ready term as the tightest path, and tag room as settling long
       before the accept path, which it leads by about 5 ps at SS.
     - minor
     - The plan's edit and timing sections rewritten from the layout
       as built
     - route_unit_serial_1 (endpoint table)
   * - 5
     - The interface still gave MODE as two bits and every mode bit as
       taking effect after the edge of the write.
     - minor
     - Agassiz-VPERM interface, SERIAL and Registers
     - ``serial``, ``serial_reset``
   * - 6
     - Cases missing from the table: a MODE write at the edge where
       ``axi_rst_n`` is first sampled low, SLVERR writes with bit 2 set,
       ``s_axi_bready`` held low, a write during the core reset, a clearing
       write with an acceptance in its cycle, and the order of address and
       data.
     - minor
     - Rows added to the interface's table.
     - ``serial`` (setting and clearing writes with acceptances from
       ``w-1`` to ``w+3``, address first, data first and both, rejected
       writes with bit 2, responses held), ``serial_reset`` (MODE writes
       at and around both resets)
   * - 7
     - Notes: the plan did not name the accept net nor which spare flop is
       which, nor that ``net772`` also feeds the ``s_axi_bresp[1]`` output
       buffer; the ``rst_n`` row did not use the interface's words.
     - note
     - Named in the plan and the interface.
     - route_unit_serial_1: ``s_axi_bresp[1]`` keeps +417.6 ps of setup
       at SS

Two more weaknesses came to light while the bench was written:

- The source-slice assertion of release 1.2's top fires in the simulator
  after a one-cycle ``rst_n`` pulse that falls on a source capture, since
  the lanes clear their slices on the pin and the top its commands one
  cycle later. It is a checker fault, not a design fault: with the
  assertions off the slice monitor passes every slice of that run. The
  patch mended the assertion for release 1.3, and the RTL has kept the
  mended form since SERIAL was folded into the sources.
- A compress can hold its context up to two cycles after its wakeup. The
  bench's prediction of ``uop_ready`` counts a context as free only eight
  cycles after its wakeup, a margin taken from the runs, not from the
  specification.

SRAM clock gate review
----------------------

The plan of the SRAM clock gates (Agassiz-VPERM specification, SRAM clock
gates) was worked by a reviewer who had no part in it, before the RTL
changed, with the RTL, the Liberty of the gates and the macro, and the tree
stage's scripts. The cases that held were a read whose data is used a cycle
later, the enables' timing and glitches at the gate, hold at ENA, each reset
in mid-traffic, scan capture and shift, and the bench with the plan's wrapper
(all 12 runs and the four-state check passed on a copy).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - cover
   * - 1
     - The plan's gate is ``vperm_clock_gate``, an ICGx1. Into one 25 fF
       clock pin it gives 180 ps of delay and 357 ps of slew at SS and
       220 ps of slew at TT, against sign-off's clock slew limit of 60 ps
       at TT and the libraries' 227 to 320 ps transition limits. The plan
       said the gate was sized for the pin, but the wrapper fixes the cell.
     - serious
     - The SRAM gates get a wrapper of their own,
       ``vperm_sram_clock_gate``, with ICGx8DC (34 ps of slew at TT and
       55 ps at SS into 28 fF). Plan text corrected.
     - Lane and top sign-off, checks clocks and electrical; slew at every
       ``rclk`` and ``wclk`` pin in the tree stage's log
       (sram_gates_flow_1)
   * - 2
     - With ICGx1 in place of the BUFx12f on the same parent net, each SRAM
       is clocked about 50 ps later at FF and 125 ps later at SS than its
       registers, so all 936 SRAM inputs of the unit need about 50 ps more
       hold delay, where the lane's hold slack is 5.3 ps (signoff_lane_6).
     - serious
     - Mended by the ICGx8DC of row 1 (about 24 ps at FF), hung where the
       buffer was.
     - Hold WNS and hold buffers at both levels before and after the
       change (hold_buffers_1, sram_gates_flow_1), lane and top sign-off
   * - 3
     - The tree stage takes every macro clock pin on a clock off before the
       tree and hangs it on a new ungated buffer after it, so the gates
       would drive nothing and the layout would lose the gating without an
       error. At the top, the tree script also moves every ICG's CLK pin
       onto the gated branch beside the root, the new SRAM gates included.
     - serious
     - The tree stage takes the SRAM gates' CLK pins off instead, and hangs
       each gate beside its macro pin on the net above the nearest leaf; the
       top's gated branch leaves the SRAM gates out.
     - An own check on each routed DEF that every ``rclk`` and ``wclk`` is
       driven by a gate's GCLK (sram_gates_flow_1); sign-off equiv
   * - 4
     - In the timer, a gate whose SE is held at 1 passes no edge, so the
       shift-mode reports of the flow, the flat timing and the hand-off read
       no check at the SRAM pins, whose address and data inputs toggle
       while the chains shift.
     - minor
     - Stated in the plan. Shift-mode hold at the SRAM pins is taken from
       sign-off, which times them.
     - Lane and top sign-off, check slack in mode shift
