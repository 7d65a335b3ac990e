#!/usr/bin/env python3
import argparse
import random
import sys

MASK = (1 << 32) - 1
MAX_RUNS = 4
MAX_EXC = 7


def signed32(value):
    value &= MASK
    return value - (1 << 32) if value >> 31 else value


def fits16(delta):
    return -32768 <= delta <= 32767


def encode_pass(v, lookahead):
    keys = [(v[o] - o) & MASK for o in range(64)]
    runs = [(v[0], 0)]
    exceptions = []
    key = keys[0]
    for o in range(1, 64):
        if keys[o] == key:
            continue
        cont = o + lookahead <= 63 and all(v[o + j] == (v[o] + j) & MASK for j in range(1, lookahead + 1))
        delta = signed32(keys[o] - key)
        if len(runs) < MAX_RUNS and cont:
            runs.append((v[o], o))
            key = keys[o]
        elif len(exceptions) < MAX_EXC and fits16(delta):
            exceptions.append((o, delta))
        elif len(runs) < MAX_RUNS:
            runs.append((v[o], o))
            key = keys[o]
        else:
            return None
    return runs, exceptions


def encode(v, passes=2):
    result = encode_pass(v, 1)
    if result is None and passes == 2:
        result = encode_pass(v, 2)
    return result


def decode(runs, exceptions):
    deltas = dict(exceptions)
    out = []
    index = 0
    for o in range(64):
        while index + 1 < len(runs) and runs[index + 1][1] <= o:
            index += 1
        base, start = runs[index]
        out.append((base + (o - start) + deltas.get(o, 0)) & MASK)
    return out


def interval_cost(keys, first, last):
    """Fewest exceptions for offsets first..last under one run, or None when no key works."""
    best = None
    for key in set(keys[first:last + 1]):
        cost = 0
        for o in range(first, last + 1):
            if keys[o] != key:
                if not fits16(signed32(keys[o] - key)):
                    cost = None
                    break
                cost += 1
        if cost is not None and (best is None or cost < best):
            best = cost
    return best


def fits_exhaustive(v):
    keys = [(v[o] - o) & MASK for o in range(64)]
    cost = {}
    for first in range(64):
        for last in range(first, 64):
            cost[first, last] = interval_cost(keys, first, last)
    infinity = 10 ** 6
    best = [[infinity] * 65 for _ in range(MAX_RUNS + 1)]
    best[0][0] = 0
    for runs in range(1, MAX_RUNS + 1):
        for end in range(1, 65):
            for start in range(end):
                if best[runs - 1][start] >= infinity:
                    continue
                interval = cost[start, end - 1]
                if interval is not None:
                    best[runs][end] = min(best[runs][end], best[runs - 1][start] + interval)
    return min(best[runs][64] for runs in range(1, MAX_RUNS + 1)) <= MAX_EXC


def self_test():
    install = [(1000 + o) & MASK for o in range(64)]
    first = list(install)
    first[10:12] = [5000, 5001]
    second = list(first)
    second[20:22] = [5002, 5003]
    if encode_pass(second, 1) is not None:
        return "pass 1 was expected to overflow on the two-writes case"
    result = encode(second)
    if result is None or len(result[0]) != 1 or len(result[1]) != 4:
        return "pass 2 did not give one run and four exceptions on the two-writes case"
    if decode(*result) != second:
        return "the two-writes encoding does not decode to its addresses"
    scattered = [random.Random(7).getrandbits(32) for _ in range(64)]
    if encode(scattered) is not None or fits_exhaustive(scattered):
        return "64 unrelated addresses were taken as fitting"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", type=int, default=300)
    parser.add_argument("--updates", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, choices=[1, 2], default=2)
    args = parser.parse_args()

    failure = self_test()
    if failure:
        print("SELF-TEST FAIL:", failure)
        return 1

    rng = random.Random(args.seed)
    pointer = rng.getrandbits(30)
    applied = refused = gap = 0
    for _ in range(args.segments):
        base = rng.getrandbits(32)
        mapping = [(base + o) & MASK for o in range(64)]
        for _ in range(args.updates):
            offset = rng.randrange(64)
            length = min(rng.choice([1, 1, 2, 2, 3, 4, 8, 16]), 64 - offset)
            candidate = list(mapping)
            for page in range(length):
                candidate[offset + page] = (pointer + page) & MASK
            pointer += length + rng.choice([0, 0, 0, 5, 40000])
            result = encode(candidate, args.passes)
            if result is not None:
                if decode(*result) != candidate:
                    print("DECODE MISMATCH")
                    return 1
                applied += 1
                mapping = candidate
            else:
                refused += 1
                if fits_exhaustive(candidate):
                    gap += 1
    print(f"updates applied {applied}, refused {refused}, refused although a fitting encoding exists {gap}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
