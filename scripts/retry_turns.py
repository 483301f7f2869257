#!/usr/bin/env python3
"""Proof that the lane's read engine reaches every turn of a read port shared in fixed turns."""
import argparse
import math
import re
import sys


# A lane that is refused forever is a closed machine. Its state at the start of a cycle is the kind
# of request made in each of the last three cycles (none, a word's first request, or a request of a
# word already refused), the number of pending words and, for an engine that defers every n-th retry,
# the refusal count. The refusal of the oldest request is seen now. Every such machine ends in a loop of
# states, and the loop repeats the same request cycles. Turns of period p and phase f never grant the
# lane exactly when no request of the loop falls on f modulo p. A loop that requests in every cycle
# therefore meets every turn of every period and phase.
NONE, FIRST, AGAIN = 0, 1, 2


def step(state, engine):
    oldest, middle, newest, pending, count = state
    request = NONE
    deferred = False
    if oldest != NONE:
        defer_every = engine["defer_every"]
        if defer_every > 0:
            deferred = count == defer_every - 1
            count = (count + 1) % defer_every
        if not deferred:
            request = AGAIN
    if request == NONE and pending > 0:
        request = FIRST
        pending -= 1
    elif request == NONE and engine["ask_again"] and AGAIN in (middle, newest):
        # a refused word in flight, asked for again before its answer is seen
        request = AGAIN
    if deferred:
        pending += 1
    return (middle, newest, request, pending, count)


# Every request in flight is of its own word, except that the requests of refused words may all be of
# one word, so a state holds the pending words, one word per first request and at least one refused
# word when a request of one is in flight.
def states(words, engine):
    kinds = (NONE, FIRST, AGAIN)
    counts = range(max(engine["defer_every"], 1))
    for flags in ((a, b, c) for a in kinds for b in kinds for c in kinds):
        in_flight = sum(1 for kind in flags if kind == FIRST) + (1 if AGAIN in flags else 0)
        for pending in range(words + 1):
            if not 1 <= pending + in_flight <= words:
                continue
            for count in counts:
                yield flags + (pending, count)


def loops(words, engine):
    finished = set()
    found = []
    for start in states(words, engine):
        path = []
        index = {}
        state = start
        while state not in finished and state not in index:
            index[state] = len(path)
            path.append(state)
            state = step(state, engine)
        if state in index:
            found.append(path[index[state]:])
        finished.update(path)
    return found


def hanging_periods(found, last):
    hanging = {}
    for loop in found:
        length = len(loop)
        requests = [cycle for cycle, state in enumerate(loop) if state[2] != NONE]
        for period in range(2, last + 1):
            common = math.gcd(length, period)
            if len({cycle % common for cycle in requests}) < common and period not in hanging:
                hanging[period] = (length, len(requests))
    return hanging


# The engine is read from the RTL. An engine whose request choice repeats a refused word's request in
# flight (repeat_issued, repeat_request) asks for it again; one that does not retries in c+3 and defers
# every 2**width-th refusal when it has a refusal count, or never for a constant 0 or no count at all.
def engine_from_rtl(path):
    text = open(path).read()
    request = re.search(r"assign\s+request_next\s*=\s*([^;]+);", text)
    if not request:
        return None
    terms = [term.strip() for term in request[1].replace(" ", "").split("||")]
    if terms == ["retry_valid", "(|group_any)", "repeat_issued", "repeat_request"]:
        if re.search(r"\bretry_deferred\b", text):
            return None
        return {"ask_again": True, "defer_every": 0}
    if terms != ["retry_valid", "(|group_any)"]:
        return None
    assign = re.search(r"assign\s+retry_deferred\s*=\s*([^;]+);", text)
    if not assign or assign[1].strip() == "1'b0":
        return {"ask_again": False, "defer_every": 0}
    width = re.search(r"logic\s*\[(\d+):0\]\s*refusal_count\s*;", text)
    if not width or assign[1].replace(" ", "") != "stat_refused&&(&refusal_count)":
        return None
    return {"ask_again": False, "defer_every": 1 << (int(width[1]) + 1)}


def describe(engine):
    if engine["ask_again"]:
        return "a refused word in flight asked for again in every cycle without a retry or pending word"
    if engine["defer_every"]:
        return f"retry in c+3, every {engine['defer_every']}th deferred"
    return "retry in c+3, none deferred"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/vperm_lane_read.sv")
    parser.add_argument("--periods", type=int, default=256, help="last period checked one by one")
    parser.add_argument("--words", type=int, default=64, help="staging words of a lane")
    arguments = parser.parse_args()

    engine = engine_from_rtl(arguments.rtl)
    if engine is None:
        print(f"FAIL request choice of {arguments.rtl} not recognized")
        return 1
    found = loops(arguments.words, engine)
    if not found:
        print("FAIL no loop found")
        return 1
    print(f"{describe(engine)}; {arguments.words} words, {len(found)} loops")
    hanging = hanging_periods(found, arguments.periods)
    for period in sorted(hanging)[:10]:
        length, requests = hanging[period]
        print(f"FAIL period {period} can hang: a loop of {length} cycles with {requests} requests")
    if hanging:
        print(f"FAIL {len(hanging)} of {arguments.periods - 1} periods from 2 to {arguments.periods} can hang")
        return 1
    idle = [loop for loop in found if any(state[2] == NONE for state in loop)]
    if idle:
        print(f"FAIL periods 2 to {arguments.periods} finish, but {len(idle)} loops have cycles without a request")
        return 1
    print(f"PASS every period from 2 to {arguments.periods}, every phase; every loop requests in every cycle, "
          "so every period and phase is met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
