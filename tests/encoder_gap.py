#!/usr/bin/env python3
import argparse
import random
import sys

MASK = (1 << 32) - 1
MAX_RUNS = 4
MAX_EXC = 7
WINDOW = 8
INFINITY = 99


def signed32(value):
    value &= MASK
    return value - (1 << 32) if value >> 31 else value


def fits16(delta):
    return -32768 <= signed32(delta) <= 32767


def spans17(delta):
    return -65535 <= signed32(delta) <= 65535


def keys_of(v):
    return [(v[o] - o) & MASK for o in range(64)]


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


# ENCODER AS BUILT
# A window of the last eight pieces, a cost for each piece taken exact and each count of run changes, one decision
# record a piece, and a trace back from the end that places the fields from the right.

def pieces_of(keys):
    starts = [0] + [o for o in range(1, 64) if keys[o] != keys[o - 1]]
    return starts, [keys[s] for s in starts]


def cover(keys, first, last):
    """Fewest runs of exceptions alone that hold pieces first..last, or INFINITY."""
    if first > last:
        return 0
    best = [INFINITY] * (last - first + 2)
    best[0] = 0
    for end in range(first, last + 1):
        for begin in range(end, first - 1, -1):
            if not all(spans17(keys[m] - keys[n]) for m in range(begin, end + 1) for n in range(begin, end + 1)):
                break
            best[end - first + 1] = min(best[end - first + 1], best[begin - first] + 1)
    return best[last - first + 1] if best[last - first + 1] <= MAX_RUNS - 1 else INFINITY


def transition(piece_keys, starts, pred, cur, count):
    """Gap entries, added run changes and runs of exceptions alone for pred exact, then cur exact."""
    gap_first = pred + 1
    gap_last = cur - 1
    left = 0
    if pred >= 0:
        while gap_first + left <= gap_last and fits16(piece_keys[gap_first + left] - piece_keys[pred]):
            left += 1
    right = 0
    if cur < count:
        while gap_last - right >= gap_first + left and fits16(piece_keys[gap_last - right] - piece_keys[cur]):
            right += 1
    alone = cover(piece_keys, gap_first + left, gap_last - right)
    if alone >= INFINITY:
        return None
    entries = starts[cur] - (starts[pred + 1] if pred >= 0 else 0)
    if pred >= 0 and cur < count:
        changes = alone + (1 if alone > 0 or piece_keys[pred] != piece_keys[cur] else 0)
    else:
        changes = alone
    return entries, changes


def encode(v, ways=None):
    keys = keys_of(v)
    starts, piece_keys = pieces_of(keys)
    count = len(starts)
    starts.append(64)
    cost = []
    record = []
    for cur in range(count + 1):
        row = [INFINITY] * MAX_RUNS
        choice = [None] * MAX_RUNS
        options = [cur - 1 - gap for gap in range(WINDOW) if cur - 1 - gap >= 0]
        if cur < count:
            options.append(-1)
        for pred in options:
            found = transition(piece_keys, starts, pred, cur, count)
            if found is None:
                continue
            entries, changes = found
            for total in range(MAX_RUNS):
                before = total - changes
                if before < 0:
                    continue
                base = 0 if pred < 0 else cost[pred][before]
                if pred < 0 and before != 0:
                    continue
                if base + entries < row[total] and base + entries <= MAX_EXC:
                    row[total] = base + entries
                    choice[total] = (pred, changes)
        cost.append(row)
        record.append(choice)
    final = min(range(MAX_RUNS), key=lambda total: (cost[count][total], total))
    if cost[count][final] > MAX_EXC:
        return None
    exceptions = [None] * cost[count][final]
    runs = [None] * (final + 1)
    slot_exc = len(exceptions) - 1
    slot_run = final
    cur = count
    total = final
    while True:
        pred, changes = record[cur][total]
        first = starts[pred + 1] if pred >= 0 else 0
        offset = starts[cur] - 1
        real = pred >= 0 and cur < count
        alone = max(changes - 1, 0) if real else changes
        if ways is not None:
            ways.append((cur - 1 - pred if pred >= 0 else -1, total - changes, changes, cur if pred < 0 else -1,
                         cur == count))
        if cur < count:
            while offset >= first and fits16(keys[offset] - piece_keys[cur]):
                exceptions[slot_exc] = (offset, signed32(keys[offset] - piece_keys[cur]))
                slot_exc -= 1
                offset -= 1
            if changes > 0 or pred < 0:
                runs[slot_run] = ((piece_keys[cur] + offset + 1) & MASK, offset + 1)
                slot_run -= 1
        for _ in range(alone):
            low = high = offset
            while low - 1 >= first and all(spans17(keys[low - 1] - keys[m]) for m in range(low, high + 1)):
                low -= 1
            lowest = min(range(low, high + 1), key=lambda m: signed32(keys[m] - keys[high]))
            key = (keys[lowest] + 32768) & MASK
            for o in range(high, low - 1, -1):
                exceptions[slot_exc] = (o, signed32(keys[o] - key))
                slot_exc -= 1
            runs[slot_run] = ((key + low) & MASK, low)
            slot_run -= 1
            offset = low - 1
        while offset >= first:
            exceptions[slot_exc] = (offset, signed32(keys[offset] - piece_keys[pred]))
            slot_exc -= 1
            offset -= 1
        if pred < 0:
            break
        cur = pred
        total -= changes
    return runs, exceptions


# EXHAUSTIVE SEARCH OF THE SLOT FORMAT
# Runs may start at any offset and take any base; a run's best key is one of its own keys, or any key when every
# offset of the run is an exception.

def interval_cost(keys, first, last):
    best = INFINITY
    span = keys[first:last + 1]
    for key in set(span):
        if all(k == key or fits16(k - key) for k in span):
            best = min(best, sum(1 for k in span if k != key))
    if len(span) <= MAX_EXC and all(spans17(a - b) for a in span for b in span):
        best = min(best, len(span))
    return best


def constrained_cost(keys, first, last, exact, exception):
    best = INFINITY
    span = keys[first:last + 1]
    for key in set(span):
        fits = all((k == key and not exception[o]) or (k != key and not exact[o] and fits16(k - key))
                   for o, k in enumerate(span, first))
        if fits:
            best = min(best, sum(1 for k in span if k != key))
    if len(span) <= MAX_EXC and not any(exact[first:last + 1]) and all(spans17(a - b) for a in span for b in span):
        best = min(best, len(span))
    return best


def fewest(v, exact=None, exception=None):
    """(exceptions, runs) of the best fitting encoding, or None; exact and exception pin offsets."""
    keys = keys_of(v)
    cost = {}
    for first in range(64):
        for last in range(first, 64):
            if exact is None:
                cost[first, last] = interval_cost(keys, first, last)
            else:
                cost[first, last] = constrained_cost(keys, first, last, exact, exception)
    best = [[INFINITY] * 65 for _ in range(MAX_RUNS + 1)]
    best[0][0] = 0
    for runs in range(1, MAX_RUNS + 1):
        for end in range(1, 65):
            for start in range(end):
                if best[runs - 1][start] < INFINITY and cost[start, end - 1] < INFINITY:
                    best[runs][end] = min(best[runs][end], best[runs - 1][start] + cost[start, end - 1])
    options = [(best[runs][64], runs) for runs in range(1, MAX_RUNS + 1) if best[runs][64] <= MAX_EXC]
    return min(options) if options else None


def rule_exceptions(v):
    """The exception offsets that the rule's third criterion gives, fixed from offset 63 down."""
    target = fewest(v)
    if target is None:
        return None
    exact = [False] * 64
    exception = [False] * 64
    for o in range(63, -1, -1):
        exact[o] = True
        if fewest(v, exact, exception) != target:
            exact[o] = False
            exception[o] = True
    return [o for o in range(64) if exception[o]]


def valid(v, result):
    runs, exceptions = result
    if runs[0][1] != 0 or len(runs) > MAX_RUNS or len(exceptions) > MAX_EXC:
        return False
    if any(runs[r][1] >= runs[r + 1][1] for r in range(len(runs) - 1)):
        return False
    if any(exceptions[e][0] >= exceptions[e + 1][0] for e in range(len(exceptions) - 1)):
        return False
    if any(delta == 0 or not -32768 <= delta <= 32767 for _, delta in exceptions):
        return False
    return decode(runs, exceptions) == v


def self_test():
    install = [(1000 + o) & MASK for o in range(64)]
    two = list(install)
    two[10:12] = [5000, 5001]
    two[20:22] = [5002, 5003]
    result = encode(two)
    if result is None or [start for _, start in result[0]] != [0, 20, 22] or [o for o, _ in result[1]] != [10, 11]:
        return "two close two-page writes were not held as runs at 0, 20, 22 and exceptions 10, 11"
    base = 0x887BFF87
    far = [(base + o) & MASK for o in range(64)]
    far[20:23] = [(base + 120 + o) & MASK for o in range(3)]
    far[40:42] = [(base + 0x40000000 + o) & MASK for o in range(2)]
    result = encode(far)
    if result is None or [start for _, start in result[0]] != [0, 40, 42] or [o for o, _ in result[1]] != [20, 21, 22]:
        return "the far write after a moved range was not held as runs at 0, 40, 42 and exceptions 20 to 22"
    alone = [(base + o) & MASK for o in range(64)]
    for o, key in ((10, base + 0x10000000 - 30000), (11, base + 0x10000000 + 30000),
                   (62, base + 0x20000000 - 30000), (63, base + 0x20000000 + 30000)):
        alone[o] = (key + o) & MASK
    result = encode(alone)
    if result is None or not valid(alone, result) or len(result[0]) != 4:
        return "two pairs that only runs of exceptions alone can hold were refused"
    scattered = [random.Random(7).getrandbits(32) for _ in range(64)]
    if encode(scattered) is not None or fewest(scattered) is not None:
        return "64 unrelated addresses were taken as fitting"
    return None


# VECTORS FOR THE ENCODER'S UNIT BENCH
# One line a segment: the 64 keys, then fits, runs minus one, exceptions, the four runs as base and start and the
# seven exceptions as offset and delta, unused fields zero. Each result is checked against the exhaustive search first.

def special_cases():
    base = 0x887BFF87
    far = [(base + o) & MASK for o in range(64)]
    far[20:23] = [(base + 120 + o) & MASK for o in range(3)]
    far[40:42] = [(base + 0x40000000 + o) & MASK for o in range(2)]
    yield far
    for pairs in (((10, 11), (62, 63)), ((0, 1), (40, 41)), ((0, 1), (2, 3), (4, 5)), ((57, 58), (59, 60), (61, 62))):
        mapping = [(base + o) & MASK for o in range(64)]
        for number, (low, high) in enumerate(pairs):
            key = base + 0x10000000 * (number + 1)
            mapping[low] = (key - 30000 + low) & MASK
            mapping[high] = (key + 30000 + high) & MASK
        yield mapping
    for gap in range(1, 8):
        mapping = [(base + o) & MASK for o in range(64)]
        for o in range(20, 20 + gap):
            mapping[o] = (base + 100 * (o - 19) + o) & MASK
        mapping[20 + gap:30 + gap] = [(base + 0x20000000 + o) & MASK for o in range(20 + gap, 30 + gap)]
        yield mapping
    # deltas at the edges of their range, in both directions from a run and for runs of exceptions alone
    for first, second in ((32767, -32768), (32768, -32769), (-32768, 32767), (-32769, 32768), (65535, -1),
                          (65536, 0), (-65535, 1)):
        mapping = [(base + o) & MASK for o in range(64)]
        for o, shift in ((30, first), (40, second), (50, first), (60, second), (61, first)):
            mapping[o] = (base + o + shift) & MASK
        yield mapping
        mapping = [(base + o) & MASK for o in range(64)]
        mapping[20:30] = [(base + 0x30000000 + o) & MASK for o in range(20, 30)]
        mapping[19] = (base + 0x30000000 + 19 + first) & MASK
        mapping[30] = (base + 0x30000000 + 30 + second) & MASK
        yield mapping
    yield [(base + o) & MASK for o in range(64)]
    yield [random.Random(7).getrandbits(32) for _ in range(64)]


def random_cases(rng, count):
    pointer = rng.getrandbits(30)
    made = 0
    while made < count:
        base = rng.getrandbits(32)
        mapping = [(base + o) & MASK for o in range(64)]
        for _ in range(12):
            offset = rng.randrange(64)
            length = min(rng.choice([1, 1, 2, 2, 3, 4, 8]), 64 - offset)
            candidate = list(mapping)
            near = rng.random() < 0.5
            start = (mapping[offset] + rng.randrange(-300, 300)) & MASK if near else pointer
            for page in range(length):
                candidate[offset + page] = (start + page) & MASK
            if not near:
                pointer += length + rng.choice([0, 0, 5, 40000])
            yield candidate
            made += 1
            if encode(candidate) is not None:
                mapping = candidate


def vector_line(v):
    result = encode(v)
    best = fewest(v)
    if result is None:
        if best is not None:
            raise SystemExit("VECTOR FAIL: a fitting segment was refused")
        fields = [0] * (3 + 8 + 14)
    else:
        runs, exceptions = result
        if not valid(v, result) or best != (len(exceptions), len(runs)):
            raise SystemExit("VECTOR FAIL: an encoding that is not the fewest")
        fields = [1, len(runs) - 1, len(exceptions)]
        for r in range(MAX_RUNS):
            fields += list(runs[r]) if r < len(runs) else [0, 0]
        for e in range(MAX_EXC):
            fields += [exceptions[e][0], exceptions[e][1] & 0xFFFF] if e < len(exceptions) else [0, 0]
    keys = keys_of(v)
    return " ".join(f"{k:08x}" for k in keys) + " " + " ".join(f"{x:x}" for x in fields)


def write_vectors(path, count, seed):
    rng = random.Random(seed)
    cases = list(special_cases()) + list(random_cases(rng, count))
    with open(path, "w") as out:
        out.write(f"// generated by tests/encoder_gap.py --vectors {path} --count {count} --seed {seed}\n")
        for v in cases:
            out.write(vector_line(v) + "\n")
    print(f"{len(cases)} vectors written to {path}")


# TARGET MAPPINGS FOR THE TOP'S BENCH
# Mappings led from an INSTALL by writes whose answers fit, one answer at a time. Runs are scarce in each, so that its
# exceptions are forced: runs of exceptions alone (one to three, each for two or three keys within 65535 of which no
# one holds the others as deltas) before the first exact piece, between two and after the last; gaps of 0 to 7 pieces held as
# exceptions between exact pieces reached after 0 to 3 run changes; and pairs of keys at the edges of a delta and of a
# run of exceptions alone, in both orders and across the wrap, the last write of which may be refused. A mapping is
# kept when one of its answers reaches a way of the search (a gap size with the run changes before and in it, or the
# first exact piece at a piece index) that no earlier answer reached; the edge pairs and the mappings with a group
# of three keys are all kept. One line a mapping: the INSTALL ppa, the number of writes, then each write as offset,
# len, ppa, runs minus one and exceptions of its answer (ff ff for NOFIT).

NOFIT = 0xFF


class Layout:
    def __init__(self, rng, base):
        self.rng = rng
        self.base = base & MASK
        self.keys = [self.base] * 64
        self.pieces = []
        self.probe = None                        # last write, kept when refused
        self.offset = 0
        self.used = 0

    def far(self):
        self.used += 1
        return (self.base + 0x10000000 * self.used + self.rng.randrange(1 << 20)) & MASK

    def put(self, key, length=1):
        key &= MASK
        start = self.offset
        end = min(64, start + length)
        for o in range(start, end):
            self.keys[o] = key
        self.pieces.append((start, end - start, key))
        self.offset = end

    def near(self, key):
        """A key that a run of key holds as an exception, not that of the piece before"""
        while True:
            near = (key + self.rng.choice([-32768, 32767, -1, 1, self.rng.randrange(-32768, 32768)])) & MASK
            if near != key and (not self.pieces or near != self.pieces[-1][2]):
                return near

    def pair(self, span=None, width=1, size=2):
        """Keys for one run of exceptions alone, none of which holds all the others as deltas"""
        low = self.far()
        span = span if span is not None else self.rng.choice([32769, 65535, self.rng.randrange(32770, 65535)])
        keys = [low, (low + span) & MASK]
        if size == 3:
            keys = [low, (low + self.rng.randrange(32769, 40000)) & MASK, (low + 65535) & MASK]
        self.rng.shuffle(keys)
        for key in keys:
            self.put(key, width)

    def runs(self, count, length):
        for _ in range(count):
            self.put(self.far(), length)

    def last_exact(self):
        return ([key for _, length, key in self.pieces if length > 2] or [self.base])[-1]

    def finish(self):
        """Offsets left out take the key of the exact piece before them, or of the INSTALL."""
        pieces = sorted(self.pieces)
        filled = []
        offset = 0
        key = self.base
        for start, length, piece_key in pieces + [(64, 0, None)]:
            if start > offset:
                filled.append((offset, start - offset, key))
            if piece_key is not None:
                filled.append((start, length, piece_key))
                if length > 2:
                    key = piece_key
            offset = max(offset, start + length)
        merged = []
        for start, length, piece_key in filled:
            if merged and merged[-1][2] == piece_key and merged[-1][0] + merged[-1][1] == start:
                merged[-1] = (merged[-1][0], merged[-1][1] + length, piece_key)
            else:
                merged.append((start, length, piece_key))
        filled = merged
        self.pieces = filled
        for start, length, piece_key in filled:
            for o in range(start, start + length):
                self.keys[o] = piece_key
        return self


def target_leading(rng, base, pairs, right, triple=-1):
    layout = Layout(rng, base)
    for n in range(pairs):
        layout.pair(size=3 if n == triple else 2)
    for _ in range(right):
        layout.put(layout.near(layout.base))
    layout.put(layout.base, 6)
    layout.runs(3 - pairs, 6)
    return layout


def target_trailing(rng, base, pairs, left, triple=-1):
    layout = Layout(rng, base)
    layout.put(layout.base, 6)
    layout.runs(3 - pairs, 6)
    last = layout.last_exact()
    layout.offset = 64 - 2 * pairs - left - (triple >= 0)
    for _ in range(left):
        layout.put(layout.near(last))
    for n in range(pairs):
        layout.pair(size=3 if n == triple else 2)
    return layout


def target_between(rng, base, pairs, left, right, same):
    layout = Layout(rng, base)
    layout.put(layout.base, 4)
    layout.runs(2 - pairs, 4)
    layout.offset += rng.randrange(0, 12)
    last = layout.last_exact()
    for _ in range(left):
        layout.put(layout.near(last))
    for _ in range(pairs):
        layout.pair()
    exact = last if same else layout.far()
    for _ in range(right):
        layout.put(layout.near(exact))
    layout.put(exact, 64)
    return layout


def target_gap(rng, base, gap, before, changes):
    """A gap of gap pieces between exact pieces, reached after before run changes, that takes changes of its own."""
    layout = Layout(rng, base)
    layout.put(layout.base, 4)
    layout.runs(before, 4)
    left = layout.last_exact()
    pairs = max(0, changes - 1)
    if 2 * pairs > gap or (changes == 0 and gap == 0):
        return None
    right = left if changes == 0 else layout.far()
    singles = gap - 2 * pairs
    split = rng.randrange(0, singles + 1)
    for _ in range(split):
        layout.put(layout.near(left))
    for _ in range(pairs):
        layout.pair()
    for _ in range(singles - split):
        layout.put(layout.near(right))
    layout.put(right, 4)
    layout.runs(3 - before - changes, 4)
    if layout.offset < 64 and rng.random() < 0.5:
        layout.put(layout.last_exact(), 64)
    return layout


def target_end_gap(rng, base, gap, before):
    """A gap of gap pieces up to offset 63 after the last exact piece, held by its run."""
    layout = Layout(rng, base)
    layout.put(layout.base, 6)
    layout.runs(before, 6)
    last = layout.last_exact()
    layout.offset = 64 - gap
    for _ in range(gap):
        layout.put(layout.near(last))
    return layout


def target_edge(rng, base, span, descending, wrap, place):
    """A pair of keys span apart where one run of exceptions alone, or none, holds them, with runs scarce. The
    second key is written last, over the run of the exact piece before the pair."""
    layout = Layout(rng, base)
    layout.put(layout.base, 4)
    layout.runs(1, 4)
    low = ((1 << 32) - span // 2) & MASK if wrap else layout.far()
    keys = [low, (low + span) & MASK]
    if descending:
        keys.reverse()
    layout.offset = place if place is not None else layout.offset + rng.randrange(0, 40)
    layout.put(keys[0])
    layout.probe = (layout.offset, 1, keys[1])
    return layout


def target_restore(rng, base):
    """Pages moved away and written back, so the last answer is the INSTALL's one run again."""
    layout = Layout(rng, base)
    layout.put(layout.base, 20)
    layout.put(layout.far(), 3)
    layout.put(layout.base, 64)
    layout.probe = (20, 3, layout.base)
    return layout


def apply(mapping, write):
    start, length, key = write
    candidate = list(mapping)
    for o in range(start, start + length):
        candidate[o] = (key + o) & MASK
    return candidate


def answer(candidate):
    result = encode(candidate)
    return (NOFIT, NOFIT) if result is None else (len(result[0]) - 1, len(result[1]))


def path_of(rng, layout):
    """Writes in an order in which every answer fits, or None; a probe write is kept even when refused."""
    writes = [w for w in layout.pieces if w[2] != layout.base and w != layout.probe]
    for _ in range(60):
        pending = list(writes)
        rng.shuffle(pending)
        mapping = [(layout.base + o) & MASK for o in range(64)]
        steps = []
        while pending:
            for index, write in enumerate(pending):
                candidate = apply(mapping, write)
                if encode(candidate) is not None:
                    mapping = candidate
                    steps.append((write[0], write[1], (write[2] + write[0]) & MASK) + answer(candidate))
                    del pending[index]
                    break
            else:
                break
        if not pending:
            if layout.probe is not None:
                write = layout.probe
                steps.append((write[0], write[1], (write[2] + write[0]) & MASK) + answer(apply(mapping, write)))
            return steps if steps else None
    return None


def targets(seed):
    rng = random.Random(seed)
    shapes = []
    for pairs in (1, 2, 3):
        for right in range(0, 8 - 2 * pairs):
            shapes.append(lambda b, p=pairs, r=right: target_leading(rng, b, p, r))
        for left in range(0, 8 - 2 * pairs):
            shapes.append(lambda b, p=pairs, l=left: target_trailing(rng, b, p, l))
    for pairs in (1, 2):
        for left in range(0, 8 - 2 * pairs):
            for same in (0, 1):
                right = rng.randrange(0, 8 - 2 * pairs - left)
                shapes.append(lambda b, p=pairs, l=left, r=right, m=same: target_between(rng, b, p, l, r, m))
    for gap in range(0, 8):
        for before in range(0, 4):
            for changes in range(0, 4 - before):
                shapes.append(lambda b, g=gap, f=before, c=changes: target_gap(rng, b, g, f, c))
        for before in range(0, 4):
            if gap > 0:
                shapes.append(lambda b, g=gap, f=before: target_end_gap(rng, b, g, f))
    edges = len(shapes)
    for span in (32767, 32768, 32769, 65472, 65535, 65536):
        for descending in (0, 1):
            for wrap in (0, 1):
                for place in ((None,) if wrap else (62,)):
                    shapes.append(lambda b, s=span, d=descending, w=wrap, p=place: target_edge(rng, b, s, d, w, p))
    for triple in range(3):
        shapes.append(lambda b, t=triple: target_leading(rng, b, 3, 0, t))
        shapes.append(lambda b, t=triple: target_trailing(rng, b, 3, 0, t))
    shapes.insert(0, lambda b: target_restore(rng, b))
    edges += 1
    made = []
    taken = set()
    for number, shape in enumerate(shapes):
        for _ in range(40):
            layout = shape(rng.getrandbits(32))
            if layout is None:
                break
            layout.finish()
            steps = path_of(rng, layout)
            if steps:
                # kept when an answer takes a way of the search that no earlier answer took, edge pairs always
                ways = set()
                mapping = [(layout.base + o) & MASK for o in range(64)]
                for start, length, ppa, runs_less, _ in steps:
                    candidate = list(mapping)
                    for o in range(start, start + length):
                        candidate[o] = (ppa + o - start) & MASK
                    found = []
                    if encode(candidate, found) is not None:
                        mapping = candidate
                        ways.update(found)
                if number >= edges or not ways <= taken:
                    taken |= ways
                    made.append((layout.base, steps))
                break
    return made


def write_targets(path, seed):
    made = targets(seed)
    with open(path, "w") as out:
        out.write(f"// generated by tests/encoder_gap.py --targets {path} --seed {seed}\n")
        for base, steps in made:
            fields = [base, len(steps)] + [x for step in steps for x in step]
            out.write(" ".join(f"{x:x}" for x in fields) + "\n")
    print(f"{len(made)} target mappings, {sum(len(steps) for _, steps in made)} writes, written to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", type=int, default=300)
    parser.add_argument("--updates", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", help="write vectors for the encoder's unit bench to this file and stop")
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--targets", help="write target mappings for the top's bench to this file and stop")
    parser.add_argument("--choices", type=int, default=0,
                        help="also check this many applied updates against the rule's choice of exceptions (slow)")
    args = parser.parse_args()

    failure = self_test()
    if failure:
        print("SELF-TEST FAIL:", failure)
        return 1
    if args.vectors:
        write_vectors(args.vectors, args.count, args.seed)
        return 0
    if args.targets:
        write_targets(args.targets, args.seed)
        return 0

    rng = random.Random(args.seed)
    pointer = rng.getrandbits(30)
    applied = refused = gap = wrong = chosen = 0
    for _ in range(args.segments):
        base = rng.getrandbits(32)
        mapping = [(base + o) & MASK for o in range(64)]
        for _ in range(args.updates):
            offset = rng.randrange(64)
            length = min(rng.choice([1, 1, 2, 2, 3, 4, 8, 16]), 64 - offset)
            candidate = list(mapping)
            near = rng.random() < 0.3
            start = (mapping[offset] + rng.randrange(-300, 300)) & MASK if near else pointer
            for page in range(length):
                candidate[offset + page] = (start + page) & MASK
            if not near:
                pointer += length + rng.choice([0, 0, 0, 5, 40000])
            result = encode(candidate)
            best = fewest(candidate)
            if result is None:
                refused += 1
                if best is not None:
                    gap += 1
                continue
            if not valid(candidate, result) or best != (len(result[1]), len(result[0])):
                wrong += 1
                continue
            if chosen < args.choices:
                chosen += 1
                if rule_exceptions(candidate) != [o for o, _ in result[1]]:
                    wrong += 1
                    continue
            applied += 1
            mapping = candidate
    print(f"updates applied {applied}, refused {refused}, refused although a fitting encoding exists {gap}, "
          f"applied with a wrong or not the fewest encoding {wrong}, checked against the rule's choice {chosen}")
    return 0 if gap == 0 and wrong == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
