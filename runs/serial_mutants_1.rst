Serial mutants 1
================

The mutants of the SERIAL logic were built by ``scripts/serial_mutants.py``
on the RTL of commit ``21cc333`` and run against the bench, with its 12 runs
from design.json. The bench files are unchanged.

How the mutants are built
-------------------------

Each mutant is one text edit, or two for a whole register, of a copy of the
RTL in ``build/serial_mutants``. The text that an edit replaces must occur
exactly once in the file and the edit must change it, or the script stops
before any run. The unmutated copy runs first and must pass all 12 runs.
Each mutant then runs the bench entries in design.json's order, through
``make sim-mutant``, up to the first run that ends with ``BENCH FAIL``.
Assertions are dropped, as in the sign-off draw, so that the bench alone
judges. A run that ends without a bench verdict, by a crash, a failed build
or the 900 s time-out, fails the script, as does a survivor that is not
listed with its reason in ``tests/serial_survivors.txt`` and a listed one
that is caught.

The 62 mutants cover ``serial_data`` (its load term ``data_take`` as it is
read there, its input bit and the register itself), ``serial`` (its clear,
its load term and the register), the MODE read of bit 2, ``serial`` where
the issue logic reads it, the ready term ``serial_hold`` and its use in
``uop_ready``, and STATUS[1] where the issue logic reads it. Each term is
inverted and stuck at 0 and 1, each operand is dropped and inverted, each
operator swapped, each bit index moved, and each register inverted, stuck,
moved to ``axi_clk`` and, for ``serial``, left without its clear.
``serial_data`` has no reset to lose.

Run
---

::

  $ make serial-mutants
  python3 scripts/serial_mutants.py --out build/serial_mutants --jobs 4
  unmutated copy: 12 of 12 runs passed, 18 s
  CAUGHT take_stuck_0: basic, BENCH FAIL 25 errors in basic, first: cycle 29: uop_ready 0, expected 1 (SERIAL 0, 1 micro-ops unwoken)
  ...
  CAUGHT reset_from_pin: serial_reset, BENCH FAIL 18 errors in serial_reset, first: cycle 6414: uop_ready 1, expected 0 (SERIAL 1, 1 micro-ops unwoken)
  CAUGHT load_without_okay: axi, BENCH FAIL 5 errors in axi, first: cycle 194: AXI read of 000 taken at the end of cycle 192: 00000001, expected 00000005
  CAUGHT read_inverted: reset_core, BENCH FAIL 12 errors in reset_core, first: cycle 178: AXI read of 000 taken at the end of cycle 176: 00000007, expected 00000003
  ...
  SURVIVED take_without_wvalid (listed)
  SURVIVED serial_data_on_axi_clk (listed)
  record in build/serial_mutants/record.rst
  serial mutants: 60 caught, 2 listed survivors, 0 errors, 62 mutants in 178 s

The make call exited 0. The whole run took 2 min 58 s with four mutants at
once, each simulation on one thread.

A rerun on the RTL of commit ``531995f``, which gates the SRAM clocks, caught
the same 60 mutants in the same runs and left the same two survivors, in
189 s.

===========================  ==================  =========================================================================================  ================  ================
mutant                       line                edit                                                                                       kind              caught by
===========================  ==================  =========================================================================================  ================  ================
``take_inverted``            vperm_axi.sv:135    ``(data_take) -> (!data_take)``                                                            inverted          basic
``take_stuck_0``             vperm_axi.sv:135    ``(data_take) -> (1'b0)``                                                                  stuck at 0        basic
``take_stuck_1``             vperm_axi.sv:135    ``(data_take) -> (1'b1)``                                                                  stuck at 1        basic
``take_without_wvalid``      vperm_axi.sv:135    ``(data_take) -> (s_axi_wready)``                                                          operand dropped   survives, listed
``take_without_wready``      vperm_axi.sv:135    ``(data_take) -> (s_axi_wvalid)``                                                          operand dropped   random +seed=2
``take_wvalid_inverted``     vperm_axi.sv:135    ``(data_take) -> (!s_axi_wvalid && s_axi_wready)``                                         operand inverted  basic
``take_wready_inverted``     vperm_axi.sv:135    ``(data_take) -> (s_axi_wvalid && !s_axi_wready)``                                         operand inverted  basic
``take_or``                  vperm_axi.sv:135    ``(data_take) -> (s_axi_wvalid || s_axi_wready)``                                          operator          random +seed=2
``write_bit_inverted``       vperm_axi.sv:136    ``serial_data <= s_axi_wdata[MODE_BITS]; -> serial_data <= !s_axi_wdata[MODE_BITS];``      inverted          basic
``write_bit_stuck_0``        vperm_axi.sv:136    ``serial_data <= s_axi_wdata[MODE_BITS]; -> serial_data <= 1'b0;``                         stuck at 0        random +seed=1
``write_bit_stuck_1``        vperm_axi.sv:136    ``serial_data <= s_axi_wdata[MODE_BITS]; -> serial_data <= 1'b1;``                         stuck at 1        basic
``write_bit_1``              vperm_axi.sv:136    ``serial_data <= s_axi_wdata[MODE_BITS]; -> serial_data <= s_axi_wdata[MODE_BITS-1];``     constant          basic
``write_bit_3``              vperm_axi.sv:136    ``serial_data <= s_axi_wdata[MODE_BITS]; -> serial_data <= s_axi_wdata[MODE_BITS+1];``     constant          random +seed=1
``serial_data_inverted``     vperm_axi.sv:144    ``serial <= serial_data; -> serial <= !serial_data;``                                      inverted          basic
``serial_data_stuck_1``      vperm_axi.sv:144    ``serial <= serial_data; -> serial <= 1'b1;``                                              stuck at 1        basic
``serial_data_on_axi_clk``   vperm_axi.sv:134    ``always_ff @(posedge clk) -> always_ff @(posedge axi_clk)``                               register clock    survives, listed
``reset_lost``               vperm_axi.sv:141    ``(!axi_rst_q) -> (1'b0)``                                                                 lost reset        random +seed=1
``reset_inverted``           vperm_axi.sv:141    ``(!axi_rst_q) -> (axi_rst_q)``                                                            inverted          random +seed=1
``reset_stuck_1``            vperm_axi.sv:141    ``(!axi_rst_q) -> (1'b1)``                                                                 stuck at 1        random +seed=1
``reset_from_pin``           vperm_axi.sv:141    ``(!axi_rst_q) -> (!axi_rst_n)``                                                           operand replaced  serial_reset
``reset_value_1``            vperm_axi.sv:142    ``serial <= 1'b0; -> serial <= 1'b1;``                                                     constant          random +seed=1
``load_inverted``            vperm_axi.sv:143    ``(s_axi_bvalid && !s_axi_bresp[1]) -> (!(s_axi_bvalid && !s_axi_bresp[1]))``              inverted          random +seed=1
``load_stuck_0``             vperm_axi.sv:143    ``(s_axi_bvalid && !s_axi_bresp[1]) -> (1'b0)``                                            stuck at 0        random +seed=1
``load_stuck_1``             vperm_axi.sv:143    ``(s_axi_bvalid && !s_axi_bresp[1]) -> (1'b1)``                                            stuck at 1        random +seed=1
``load_without_bvalid``      vperm_axi.sv:143    ``(s_axi_bvalid && !s_axi_bresp[1]) -> (!s_axi_bresp[1])``                                 operand dropped   random +seed=1
``load_without_okay``        vperm_axi.sv:143    ``(s_axi_bvalid && !s_axi_bresp[1]) -> (s_axi_bvalid)``                                    operand dropped   axi
``load_bvalid_inverted``     vperm_axi.sv:143    ``(s_axi_bvalid && !s_axi_bresp[1]) -> (!s_axi_bvalid && !s_axi_bresp[1])``                operand inverted  random +seed=1
``load_okay_inverted``       vperm_axi.sv:143    ``(s_axi_bvalid && !s_axi_bresp[1]) -> (s_axi_bvalid && s_axi_bresp[1])``                  operand inverted  random +seed=1
``load_or``                  vperm_axi.sv:143    ``(s_axi_bvalid && !s_axi_bresp[1]) -> (s_axi_bvalid || !s_axi_bresp[1])``                 operator          random +seed=1
``load_bresp_bit_0``         vperm_axi.sv:143    ``(s_axi_bvalid && !s_axi_bresp[1]) -> (s_axi_bvalid && !s_axi_bresp[0])``                 constant          axi
``serial_inverted``          vperm_axi.sv:142    ``serial <= 1'b0; -> serial <= 1'b1;; serial <= serial_data; -> serial <= !serial_data;``  inverted          basic
``serial_stuck_0``           vperm_axi.sv:144    ``serial <= serial_data; -> serial <= 1'b0;``                                              stuck at 0        random +seed=1
``serial_stuck_1``           vperm_axi.sv:142    ``serial <= 1'b0; -> serial <= 1'b1;; serial <= serial_data; -> serial <= 1'b1;``          stuck at 1        basic
``serial_on_axi_clk``        vperm_axi.sv:140    ``always_ff @(posedge clk) -> always_ff @(posedge axi_clk)``                               register clock    random +seed=1
``read_inverted``            vperm_axi.sv:161    ``read_data = 32'({serial, mode}); -> read_data = 32'({!serial, mode});``                  inverted          reset_core
``read_stuck_0``             vperm_axi.sv:161    ``read_data = 32'({serial, mode}); -> read_data = 32'(mode);``                             stuck at 0        axi
``read_stuck_1``             vperm_axi.sv:161    ``read_data = 32'({serial, mode}); -> read_data = 32'({1'b1, mode});``                     stuck at 1        reset_core
``read_bit_3``               vperm_axi.sv:161    ``read_data = 32'({serial, mode}); -> read_data = 32'({serial, 1'b0, mode});``             constant          axi
``issue_serial_inverted``    vperm.sv:94         ``.serial (serial), -> .serial (!serial),``                                                inverted          basic
``issue_serial_stuck_0``     vperm.sv:94         ``.serial (serial), -> .serial (1'b0),``                                                   stuck at 0        random +seed=1
``issue_serial_stuck_1``     vperm.sv:94         ``.serial (serial), -> .serial (1'b1),``                                                   stuck at 1        basic
``hold_inverted``            vperm_issue.sv:125  ``serial_hold = serial & (accept | busy); -> serial_hold = !(serial & (accept | busy));``  inverted          basic
``hold_stuck_0``             vperm_issue.sv:125  ``serial_hold = serial & (accept | busy); -> serial_hold = 1'b0;``                         stuck at 0        random +seed=1
``hold_stuck_1``             vperm_issue.sv:125  ``serial_hold = serial & (accept | busy); -> serial_hold = 1'b1;``                         stuck at 1        basic
``hold_without_serial``      vperm_issue.sv:125  ``serial_hold = serial & (accept | busy); -> serial_hold = (accept | busy);``              operand dropped   basic
``hold_serial_inverted``     vperm_issue.sv:125  ``serial_hold = serial & (accept | busy); -> serial_hold = !serial & (accept | busy);``    operand inverted  basic
``hold_without_wait``        vperm_issue.sv:125  ``serial_hold = serial & (accept | busy); -> serial_hold = serial;``                       operand dropped   random +seed=1
``hold_without_accept``      vperm_issue.sv:125  ``serial_hold = serial & (accept | busy); -> serial_hold = serial & busy;``                operand dropped   random +seed=1
``hold_accept_inverted``     vperm_issue.sv:125  ``serial_hold = serial & (accept | busy); -> serial_hold = serial & (!accept | busy);``    operand inverted  random +seed=1
``hold_without_busy``        vperm_issue.sv:125  ``serial_hold = serial & (accept | busy); -> serial_hold = serial & accept;``              operand dropped   random +seed=1
``hold_busy_inverted``       vperm_issue.sv:125  ``serial_hold = serial & (accept | busy); -> serial_hold = serial & (accept | !busy);``    operand inverted  random +seed=1
``hold_and_to_or``           vperm_issue.sv:125  ``serial_hold = serial & (accept | busy); -> serial_hold = serial | (accept | busy);``     operator          basic
``hold_or_to_and``           vperm_issue.sv:125  ``serial_hold = serial & (accept | busy); -> serial_hold = serial & (accept & busy);``     operator          random +seed=1
``ready_hold_inverted``      vperm_issue.sv:128  ``tag_room & !serial_hold; -> tag_room & serial_hold;``                                    inverted          basic
``busy_inverted``            vperm.sv:95         ``.busy (status_busy), -> .busy (!status_busy),``                                          inverted          random +seed=1
``busy_stuck_0``             vperm.sv:95         ``.busy (status_busy), -> .busy (1'b0),``                                                  stuck at 0        random +seed=1
``busy_stuck_1``             vperm.sv:95         ``.busy (status_busy), -> .busy (1'b1),``                                                  stuck at 1        random +seed=1
``busy_without_wakeup``      vperm.sv:95         ``.busy (status_busy), -> .busy (in_flight),``                                             operand dropped   random +seed=1
``busy_without_in_flight``   vperm.sv:95         ``.busy (status_busy), -> .busy (wakeup_valid),``                                          operand dropped   random +seed=1
``busy_in_flight_inverted``  vperm.sv:95         ``.busy (status_busy), -> .busy (!in_flight | wakeup_valid),``                             operand inverted  random +seed=1
``busy_wakeup_inverted``     vperm.sv:95         ``.busy (status_busy), -> .busy (in_flight | !wakeup_valid),``                             operand inverted  random +seed=1
``busy_or_to_and``           vperm.sv:95         ``.busy (status_busy), -> .busy (in_flight & wakeup_valid),``                              operator          random +seed=1
===========================  ==================  =========================================================================================  ================  ================

The first failing run was ``random +seed=1`` for 31 mutants, ``basic`` for
20, ``axi`` for 4, ``random +seed=2`` and ``reset_core`` for 2 each and
``serial_reset`` for 1. The runs ``serial`` and ``serial_reset`` come last in
design.json, so the earlier runs, which write MODE with bit 2, catch most
mutants first. Only ``reset_from_pin``, which clears SERIAL from the
``axi_rst_n`` pin one ``clk`` edge early, reached ``serial_reset``.

Release 1.3's verification plan says that its lost AXI clear of SERIAL
failed only ``serial_reset``. Here ``reset_lost`` fails ``random +seed=1`` at
cycle 20, because the simulator starts the registers from random values and
``serial`` started at 1 with no clear to take it down.

Survivors
---------

Both survivors are equivalent at the ports, so no test can catch them:

- ``take_without_wvalid`` loads ``serial_data`` at every ``clk`` edge with
  ``s_axi_wready`` high. ``s_axi_wready`` falls at the ``axi_clk`` edge of
  every data take and stays low until the response is taken, so the last
  load before any response is the take's own. ``serial`` reads
  ``serial_data`` only while a response is held.
- ``serial_data_on_axi_clk`` loads ``serial_data`` at the ``axi_clk`` edges
  of a data take alone. Those are the loads that ``serial`` reads, and the
  design's load at the middle ``clk`` edge is loaded again at the next
  ``axi_clk`` edge or never read (serial_capture_1).

Seen to fail
------------

A copy of the survivor list without ``take_without_wvalid`` fails the
script, which exits 1:

::

  $ awk '/^[^ ]/{keep = ($1 != "take_without_wvalid")} keep' tests/serial_survivors.txt > build/owncheck/faults/serial_mutants/survivors.txt
  $ python3 scripts/serial_mutants.py --out build/owncheck/faults/serial_mutants/run \
      --survivors build/owncheck/faults/serial_mutants/survivors.txt --only take_without_wvalid serial_data_on_axi_clk
  unmutated copy: 12 of 12 runs passed, 16 s
  SURVIVED take_without_wvalid
  SURVIVED serial_data_on_axi_clk (listed)
  ERROR take_without_wvalid: survives all 12 runs and is not on build/owncheck/faults/serial_mutants/survivors.txt
  serial mutants: 0 caught, 1 listed survivors, 1 errors, 2 mutants in 71 s

An edit whose text occurs twice and an edit that changes nothing are
refused by the script's edit step, called on its own:

::

  rtl/vperm_axi.sv: 'if (data_take) begin' occurs 2 times, not once
  rtl/vperm_axi.sv: the edit of 'serial_data <= s_axi_wdata[MODE_BITS];' changes nothing

A survivor list whose first line is indented stopped the script before any
run (``reason before any mutant name``).

A copy of design.json whose runs are ``+test=basic`` and an unknown
``+test=nosuch`` stopped the script before any mutant, with exit 1:

::

  ERROR unmutated copy, nosuch: BENCH FAIL 1 errors in nosuch, first: cycle 17: unknown test nosuch
  serial mutants: 0 caught, stopped because the unmutated copy failed 1 of 2 runs

Results
-------

=====================================  ======================  ==========================
figure                                 release 1.3             serial_mutants_1
=====================================  ======================  ==========================
mutants of the SERIAL logic            43, built by hand       62, from the script
caught by the bench                    43                      60
survivors                              0                       2, both equivalent
script in the repository               no                      yes, ``make serial-mutants``
time                                   not recorded            178 s, four at once
=====================================  ======================  ==========================

Open
----

- The equivalence of the two survivors is argued above, not proven by a
  formal check.
- Assertions are dropped in every run, so the RTL assertions on SERIAL are
  not judged here.
- Each run uses one simulator seed, as ``make sim`` does. A mutant caught
  only under another seed would not be seen.
- The mutants are edits of the RTL. The synthesized and routed netlists are
  held to the RTL by the equivalence check, not by mutants.
