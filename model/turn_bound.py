#!/usr/bin/env python3
"""Longest wait of one arbiter requester, searched over every turn state and weight set.

The waiting requester always asks, the other two ask or not at will, and the weights stay constant
from the start state on. Exit status 1 when a wait exceeds (w_a + 1) + (w_b + 1) or never ends.
"""
import argparse
import itertools
import sys


def step(pointer, used, request, weights, rule):
    order = [(pointer + i) % 3 for i in range(3)]
    winner = next(q for q in order if request[q])
    turn_used = used if winner == pointer else 0
    ends = turn_used >= weights[winner] if rule == "reach" else turn_used == weights[winner]
    if ends:
        return winner, (winner + 1) % 3, 0
    return winner, winner, (turn_used + 1) % 16


def longest_wait(weights, waiter, rule):
    others = [q for q in range(3) if q != waiter]
    memo = {}
    on_path = set()

    def search(pointer, used):
        key = (pointer, used)
        if key in memo:
            return memo[key]
        if key in on_path:
            return None
        on_path.add(key)
        best = 0
        for asks in itertools.product((0, 1), repeat=2):
            request = [1, 1, 1]
            request[others[0]], request[others[1]] = asks
            winner, next_pointer, next_used = step(pointer, used, request, weights, rule)
            if winner != waiter:
                rest = search(next_pointer, next_used)
                if rest is None:
                    return None
                best = max(best, 1 + rest)
        on_path.discard(key)
        memo[key] = best
        return best

    worst = 0
    for pointer in range(3):
        for used in range(16):
            wait = search(pointer, used)
            if wait is None:
                return None
            worst = max(worst, wait)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rule", choices=["reach", "equal"], default="reach",
                        help="turn ends when the win count reaches w+1 (the RTL) or only when it equals it")
    rule = parser.parse_args().rule
    failures = 0
    for weights in itertools.product(range(16), repeat=3):
        for waiter in range(3):
            bound = sum(weights[q] + 1 for q in range(3) if q != waiter)
            wait = longest_wait(weights, waiter, rule)
            if wait is None or wait > bound:
                failures += 1
                if failures <= 3:
                    print(f"weights {weights} requester {waiter}: wait {wait}, bound {bound}")
    print(f"turn rule '{rule}': {failures} weight sets and requesters exceed the bound")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
