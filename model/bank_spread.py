#!/usr/bin/env python3
import argparse
import random
from collections import deque
from multiprocessing import Pool

parser = argparse.ArgumentParser()
parser.add_argument("--window", type=int, default=2400, help="cycles that a dead probe stays outstanding")
parser.add_argument("--descriptors", type=int, default=65536)
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()


# LFSR
# x^7 + x + 1, shifted towards bit 0 with bit 0 XOR bit 1 into bit 6, from 1.
def lfsr_states(count):
    state, states = 1, []
    for _ in range(count):
        states.append(state)
        state = (state >> 1) | (((state ^ (state >> 1)) & 1) << 6)
    return states


STATES = lfsr_states(1 << 20)


# ORDERS
# Each gives the pointer's extra step after take n.
def extra_step(order, n):
    if order == "skip at a group's end":
        return int(n % 4 == 3 and STATES[n // 4] & 1)
    if order == "skip on every take":
        return STATES[n] & 1
    if order == "group's end, step of two bits":
        return (STATES[n // 4] & 3) if n % 4 == 3 else 0
    if order == "one skip a group, LFSR place":
        state = STATES[n // 4]
        return int(n % 4 == (state >> 1) & 3 and state & 1)
    return 0


ORDERS = ["rotation (A0 to B2)", "skip at a group's end", "group's end, step of two bits", "skip on every take",
          "one skip a group, LFSR place", "least outstanding"]


# FULL RATE
# One take a cycle with every bank holding free slots. A bank is not offered in the cycle after its
# take (its candidate refills) nor while the entry of the take LAG places earlier is written. LAG is
# 4 with descriptor_ready high and longer after dips in ready, and the start decides where in the
# group of four the written bank falls, so each order is run with writes lagging 4, 5 and 6 takes,
# from two starts.
def full_rate(order, lag, start, dead):
    chosen, pointer = [], 0
    outstanding, leaving = [0] * 4, deque()
    for n in range(args.descriptors):
        while leaving and leaving[0][0] <= n - args.window:
            outstanding[leaving.popleft()[1]] -= 1
        busy = {chosen[n - 1]} if n else set()
        if n >= lag + start:
            busy.add(chosen[n - lag])
        if order == "least outstanding":
            bank = min((b for b in range(4) if b not in busy), key=lambda b: (outstanding[b], (b - pointer) % 4))
        else:
            bank = next((pointer + step) % 4 for step in range(4) if (pointer + step) % 4 not in busy)
        chosen.append(bank)
        pointer = bank + 1 + extra_step(order, n)
        if dead(n % 4096):
            outstanding[bank] += 1
            leaving.append((n, bank))
    return chosen


def fullest(chosen, dead):
    counts, leaving, worst = [0] * 4, deque(), 0
    for number, bank in enumerate(chosen):
        while leaving and leaving[0][0] <= number - args.window:
            counts[leaving.popleft()[1]] -= 1
        if dead(number % 4096):
            counts[bank] += 1
            leaving.append((number, bank))
        if number >= args.window:
            worst = max(worst, max(counts))
    return worst


# FAIRNESS
# Random writes (lag 4, at times 5 to 9 after ready dips) and an urgent scanner read at most once in
# 16 cycles, with every bank holding free slots: the longest run of takes that passes over a bank.
def longest_pass(order, seed, takes=150000):
    generator = random.Random(seed)
    chosen, pointer, passed, longest, writes, cycle, urgent = [], 0, [0] * 4, 0, [], 0, -100
    refilling = None
    while len(chosen) < takes:
        cycle += 1
        busy = {bank for when, bank in writes if when == cycle}
        writes = [(when, bank) for when, bank in writes if when > cycle]
        if cycle - urgent >= 16 and generator.random() < 0.5:
            busy.add(generator.randrange(4))
            urgent = cycle
        offer = [bank not in busy and bank != refilling for bank in range(4)]
        refilling = None
        if not any(offer):
            continue
        bank = next((pointer + step) % 4 for step in range(4) if offer[(pointer + step) % 4])
        for other in range(4):
            passed[other] = 0 if other == bank else passed[other] + 1
        longest = max(longest, max(passed))
        refilling = bank
        writes.append((cycle + generator.choice([4] * 8 + [5, 6, 7, 9]), bank))
        pointer = bank + 1 + extra_step(order, len(chosen))
        chosen.append(bank)
    return longest


PATTERNS = {
    "path[1:0] = 1": lambda path: path & 3 == 1,
    "path[2:0] = 5": lambda path: path & 7 == 5,
    "path[3:0] = 6": lambda path: path & 15 == 6,
    "path[4:0] = 6": lambda path: path & 31 == 6,
    "destination 0x12": lambda path: path >> 4 == 0x12,
}


def spread(job):
    order, name = job
    dead = PATTERNS[name]
    return max(fullest(full_rate(order, lag, start, dead), dead) for lag in (4, 5, 6) for start in (0, 1))


def fairness(job):
    return longest_pass(*job)


with Pool(args.jobs) as pool:
    spreads = pool.map(spread, [(order, name) for name in PATTERNS for order in ORDERS])
    passes = pool.map(fairness, [(order, seed) for order in ORDERS[:-1] for seed in range(8)])

print(f"dead probes outstanding in the fullest bank, window {args.window} cycles, one take a cycle,"
      f" worst of lags 4 to 6 and two starts")
print(f"{'dead paths':18} {'all banks':>9} " + " ".join(f"{order:>29}" for order in ORDERS))
for row, (name, dead) in enumerate(PATTERNS.items()):
    total = sum(dead(number % 4096) for number in range(args.window))
    print(f"{name:18} {total:9} " + " ".join(f"{spreads[row * len(ORDERS) + column]:29}"
                                            for column in range(len(ORDERS))))
print("\nlongest run of takes seen passing over a bank with free slots, random writes and urgent reads, 8 seeds")
for column, order in enumerate(ORDERS[:-1]):
    print(f"{order:29} {sorted(passes[column * 8:(column + 1) * 8])}")
print("least outstanding has no bound: a bank with more dead probes is passed over while others hold fewer")
