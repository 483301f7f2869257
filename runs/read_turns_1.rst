Read turns 1
============

A register file that shares its read port in fixed turns grants a lane only the requests made in
that lane's turn. With turns of period 3 the unit of release 1.6 hung: a refused read was always
requested again in ``c+3``, ahead of every pending word, so each word kept its cycle modulo 3,
and once the words requested in granting cycles were staged, the lane requested only in refusing
cycles. The locked bench's contention run, which adds turns of periods 2 to 7 in every phase with
the lanes in different turns, ends in its watchdog on release 1.6's RTL::

   BENCH FAIL 1 errors in contention, first: cycle 29301: watchdog: no micro-op taken, written or woken for 10000 cycles

Any fixed retry distance locks the same way against some period, and so does any lane with a
fixed number of states once a lone word is refused at every try: its requests repeat with some
period, and turns of that period and a missed phase never grant it.

Fix
---

Every 64th refusal of a lane since its last core reset returns its word to the pending words in
place of the retry in ``c+3`` (a 6-bit refusal count in ``vperm_lane_read``). The word goes out
in ``c+4`` or later, lowest pending word first. The loop from the registered grant to the next
request stays one cycle, and with every read granted nothing changes.

Checks
------

========================================  ====================  ====================
check                                     release 1.6's RTL     release 1.7's RTL
========================================  ====================  ====================
bench, contention run (``make sim-run``)  watchdog, cycle       BENCH PASS, 187
                                          29,301                micro-ops, 29,733
                                                                cycles
bench, all 12 runs (``make sim``)         not run               12 of 12
``make check-retry-model``                period 3 can hang     every period 2 to
                                                                64; 65 can hang
``make check-read-turns``                 3,820 of 12,474 runs  12,474 of 12,474
                                          fail, period 3 first  runs, longest 4,347
                                                                cycles
========================================  ====================  ====================

The release 1.6 column of the two own checks is their fault targets (``make retry-model-fault``,
``make read-turns-fault``), which run a copy whose every refusal is retried in ``c+3``. The model
check reads the deferral from the RTL and models a lane refused forever from every state of its
last three requests, with up to 64 pending words and every refusal count. The RTL bench runs the
engine alone through every period and phase from 2 to 64 with six sets of words and checks every
word staged once with its data. From the bench's reachable states, periods 65 to 96 finished and
97 hung (``+first=65 +last=100``); the model names 65 as the first period that can hang from some
state. Sign-off's bench runs the locked bench with the new contention run (signoff_lane_10,
signoff_unit_12).
