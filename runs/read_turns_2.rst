Read turns 2
============

Release 1.7's read engine retried a refused read in ``c+3`` and returned every 64th refused word
to the pending words. With one word left refused, a lane then requested it 64 times in a loop of
193 cycles, and with two words left 64 times in a loop of 97 cycles. Turns of the same period
keep their place against such a loop, and at some phases no request of the loop falls in the
lane's turn, so the lane hangs. The engine asked for a refused word again only after it had seen
the answer to that word's previous request, which made every lane with a fixed number of states
repeat its requests with some period.

The locked bench's contention run now adds turns of periods 65, 97, 193 and 256, three phases
each, with the lanes in turns one cycle apart. On release 1.7's RTL it ends in its watchdog::

   BENCH FAIL 1 errors in contention, first: cycle 41469: watchdog: no micro-op taken, written or woken for 10000 cycles

Fix
---

The request choice of ``vperm_lane_read`` keeps the retry in ``c+3`` ahead of everything and the
pending words next. In a cycle with neither, it repeats a refused word's request still in flight
(that of ``n-2``, or else that of ``n-1``) before the answer to it is seen. Refused words never
leave the three requests in flight, because each refusal is retried, so a lane with a refused word
requests in every cycle and meets every turn. Once a word's first grant is seen, its other
requests in flight are marked stale: their grants are dropped, their refusals are not retried and
they are not repeated. The refusal count and the deferral are gone. The loop from the registered
grant to the next request stays one cycle; with every read granted nothing is repeated.

Checks
------

========================================  ======================  ======================
check                                     release 1.7's RTL       this RTL
========================================  ======================  ======================
bench, contention run (``make sim-run``)  watchdog, cycle 41,469  BENCH PASS
bench, all 12 runs (``make sim``)         not run                 12 of 12
``make check-retry-model``                periods 65, 97, 130,    every loop requests
                                          193, 194, 195 can hang  in every cycle; no
                                                                  period 2 to 256 hangs
``make check-read-turns`` (2 to 256)      period 97 fails first;  197,370 of 197,370
                                          stopped after 50        runs, longest 16,384
                                          failed runs             cycles
========================================  ======================  ======================

The release 1.7 column of the two own checks ran them on that release's ``vperm_lane_read.sv``
(``python3 scripts/retry_turns.py --rtl`` and ``make check-read-turns READ_TURNS_RTL=``). The
model reads the request choice from the RTL and models a lane refused forever from every state of
its last three requests (none, a first request, or a refused word's) with up to 64 pending words;
it passes when every loop the lane can end in requests in every cycle, and lists every period from
2 to 256 that some loop misses. The RTL bench runs the engine alone through every period from 2 to
256 in every phase with six sets of words and checks every word staged once with its data; it
gives each run twice the cycles that 64 words need at one grant a period. The fault targets
(``make retry-model-fault``, ``make read-turns-fault``) run a copy whose request choice never
repeats a refused word, so that refusals are only retried in ``c+3``: the model finds 85 of 255
periods that can hang, period 3 first, and the bench fails at period 3 (69 runs passed before 50
failed). Sign-off's bench runs the locked bench on the RTL and the netlists (signoff_lane_11).
