#!/usr/bin/env python3
"""Proof that the lane's read engine reaches every turn of a read port shared in fixed turns."""
import argparse
import math
import re
import sys


# A lane that is refused forever is a closed machine. Its state at the start of a cycle is the
# request flags of the last three cycles, the number of pending words and the refusal count. Every
# such machine ends in a loop of states, and the loop repeats the same request cycles. Turns of
# period p and phase f never grant it exactly when no request of the loop falls on f modulo p.
def step(state, defer_every):
    oldest, middle, newest, pending, count = state
    request = False
    deferred = False
    if oldest:
        deferred = defer_every > 0 and count == defer_every - 1
        if defer_every > 0:
            count = (count + 1) % defer_every
        request = not deferred
    if not request and pending > 0:
        request = True
        pending -= 1
    if deferred:
        pending += 1
    return (middle, newest, request, pending, count)


def loops(words, defer_every):
    counts = range(max(defer_every, 1))
    states = [(a, b, c, n, k) for a in (False, True) for b in (False, True) for c in (False, True)
              for n in range(words + 1) for k in counts if 1 <= a + b + c + n <= words]
    finished = set()
    found = []
    for start in states:
        path = []
        index = {}
        state = start
        while state not in finished and state not in index:
            index[state] = len(path)
            path.append(state)
            state = step(state, defer_every)
        if state in index:
            found.append(path[index[state]:])
        finished.update(path)
    return found


def hanging_periods(found, last):
    hanging = {}
    for loop in found:
        length = len(loop)
        requests = [cycle for cycle, state in enumerate(loop) if state[2]]
        for period in range(2, last + 1):
            common = math.gcd(length, period)
            if len({cycle % common for cycle in requests}) < common and period not in hanging:
                hanging[period] = (length, len(requests), loop[0][3] + sum(loop[0][:3]))
    return hanging


# The deferred retry is read from the RTL: every 2**width-th refusal, or none for a constant 0.
def defer_from_rtl(path):
    text = open(path).read()
    assign = re.search(r"assign\s+retry_deferred\s*=\s*([^;]+);", text)
    if not assign:
        return None
    if assign[1].strip() == "1'b0":
        return 0
    width = re.search(r"logic\s*\[(\d+):0\]\s*refusal_count\s*;", text)
    if not width or assign[1].replace(" ", "") != "stat_refused&&(&refusal_count)":
        return None
    return 1 << (int(width[1]) + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/vperm_lane_read.sv")
    parser.add_argument("--defer-every", type=int, help="refusals between deferred retries, 0 for none (default: from the RTL)")
    parser.add_argument("--periods", type=int, default=64, help="last period that must finish")
    parser.add_argument("--words", type=int, default=64, help="staging words of a lane")
    arguments = parser.parse_args()

    defer_every = arguments.defer_every
    if defer_every is None:
        defer_every = defer_from_rtl(arguments.rtl)
        if defer_every is None:
            print(f"FAIL no refusal count found in {arguments.rtl}")
            return 1
    found = loops(arguments.words, defer_every)
    if not found:
        print("FAIL no loop found")
        return 1
    hanging = hanging_periods(found, 4 * arguments.periods)
    print(f"retry deferred every {defer_every} refusals, {arguments.words} words, {len(found)} loops")
    failed = sorted(period for period in hanging if period <= arguments.periods)
    for period in failed:
        length, requests, words = hanging[period]
        print(f"FAIL period {period} can hang: a loop of {length} cycles with {requests} requests and {words} words")
    beyond = sorted(period for period in hanging if period > arguments.periods)
    if beyond:
        print(f"first period that can hang beyond {arguments.periods}: {beyond[0]}")
    if failed:
        return 1
    print(f"PASS every period from 2 to {arguments.periods}, every phase")
    return 0


if __name__ == "__main__":
    sys.exit(main())
