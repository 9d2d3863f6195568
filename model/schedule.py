#!/usr/bin/env python3
"""Cycle model of the two-slot schedule: issue, unpack, seed, the shared
multipliers (ddsu_iter), the remainder unit (ddsu_rem) and the pack unit.

Each register of the control path is kept here under the RTL's name and
updated once per rising edge from the values of the cycle before it. Cycle e
is the cycle that starts at edge e. An operation accepted at edge A has
unp_valid in cycle A + 2 and seed_valid in cycle A + 5. The pack unit raises
res_valid three cycles after the cycle in which rnd_valid and rnd_ready are
both high. rnd_ready follows a given function of the cycle, high by default,
and res_ready is held high.
"""

import argparse
import sys

UNPACK_DELAY = 2
SEED_DELAY = 3
PACK_DELAY = 3
DIGITS_PER_PASS = 6
LATENCY_BOUND = 56
INTERVAL_BOUND = 28

# releases 1.0 to 1.6 move older only when an operation enters beside an empty
# slot, and their frozen ddsu_iter is still replayed, so that rule stays as "entry"
AGES = ("accepted", "entry")


def ceil_div(a, b):
    return -(-a // b)


SEED, SEED_SQUARE, STEP, STEP_SQUARE, LAST, BACK = range(6)


class Timing:
    def __init__(self, k):
        self.k = k
        self.p5 = ceil_div(5, k)
        self.p10 = ceil_div(10, k)
        self.p20 = ceil_div(20, k)
        kp = k * self.p20
        self.first1 = (kp - 8) // k
        self.first2 = (kp - 12) // k

    def operations(self, sqrt):
        """(kind, first pass, last pass) of every multiply, in order."""
        p20 = self.p20 - 1
        if not sqrt:
            return [(SEED, 0, self.p5 - 1), (STEP, self.first1, p20), (STEP, self.first2, p20),
                    (LAST, 0, p20), (BACK, 0, p20)]
        return [(SEED, 0, self.p5 - 1), (SEED_SQUARE, 0, self.p10 - 1),
                (STEP, self.first1, p20), (STEP_SQUARE, self.first1, p20),
                (STEP, self.first2, p20), (STEP_SQUARE, self.first2, p20),
                (LAST, 0, p20), (BACK, 0, p20)]


class Schedule:
    def __init__(self, k, requests, rnd_ready=None, age="accepted"):
        """requests: list of (sqrt, earliest offer cycle), offered in order;
        rnd_ready: cycle -> bool, the pack unit's ready in that cycle;
        age: the rule that moves older, one of AGES."""
        if age not in AGES:
            raise ValueError("unknown age rule %r" % age)
        self.age = age
        self.t = Timing(k)
        self.requests = requests
        self.rnd_ready = rnd_ready if rnd_ready is not None else (lambda cycle: True)
        self.accepted = [None] * len(requests)
        self.result = [None] * len(requests)
        self.next_request = 0
        # issue
        self.slot_taken = [0, 0]
        # per slot
        self.active = [0, 0]
        self.ready = [0, 0]
        self.phase = [0, 0]
        self.op = [None, None]
        self.older = 0
        self.slot_release = [0, 0]
        # sequencer and pass pipeline: (slot, kind, first, last) per stage
        self.issuing = 0
        self.current = None
        self.select = None
        self.multiple = None
        self.loop = None
        # remainder unit
        self.record_count = 0
        self.a = None
        self.b = None
        self.rnd = None
        self.events = []

    def run(self, limit=100000):
        edge = 0
        pending = []
        while edge < limit:
            if all(r is not None for r in self.result):
                break
            pending = self.edge(edge, pending)
            edge += 1
        return self

    def edge(self, e, pending):
        """Compute the register values after edge e from those of cycle e - 1."""
        c = e - 1
        new_pending = []

        # issue: accept in cycle c at edge e
        accept = None
        if (self.next_request < len(self.requests)
                and self.requests[self.next_request][1] <= c
                and not (self.slot_taken[0] and self.slot_taken[1])):
            accept = (self.next_request, 1 if self.slot_taken[0] else 0)

        # unpack and seed events arrive as scheduled pulses
        unp = [p for p in pending if p[0] == "unp" and p[1] == c]
        seed = [p for p in pending if p[0] == "seed" and p[1] == c]
        new_pending = [p for p in pending if p[1] > c]

        # arbitration in cycle c
        eligible = []
        for s in (0, 1):
            ok = self.active[s] and self.ready[s]
            if ok and self.op[s][self.phase[s]][0] == BACK and self.record_count >= 2:
                ok = False
            eligible.append(ok)
        grant = None
        if not self.issuing and (eligible[0] or eligible[1]):
            grant = self.older if eligible[self.older] else 1 - self.older

        # pass issue
        if grant is not None:
            kind, first, last = self.op[grant][self.phase[grant]]
            issued = (grant, kind, first == last, True)
            next_issuing = first != last
            next_current = [grant, kind, first + 1, last]
        elif self.issuing:
            slot, kind, pas, last = self.current
            issued = (slot, kind, pas == last, False)
            next_issuing = pas != last
            next_current = [slot, kind, pas + 1, last]
        else:
            issued = None
            next_issuing = 0
            next_current = self.current

        # resolve in cycle c of the operation whose last pass left the loop
        resolve = self.loop if (self.loop is not None and self.loop[2]) else None

        # remainder unit
        ready = self.rnd_ready(c)
        record_taken = self.rnd is not None and ready
        b_advance = self.b is not None and (self.rnd is None or ready)
        a_advance = self.a is not None and (self.b is None or b_advance)
        back_grant = self.select is not None and self.select[3] and self.select[1] == BACK
        back_last = self.loop is not None and self.loop[1] == BACK and self.loop[2]

        # slot release: the select stage holds the last pass of a multiply-back
        release = [0, 0]
        if self.select is not None and self.select[1] == BACK and self.select[2]:
            release[self.select[0]] = 1

        # register updates at edge e
        if accept is not None:
            index, slot = accept
            self.accepted[index] = e
            self.next_request += 1
            new_pending.append(("unp", e + UNPACK_DELAY, slot, index))
            new_pending.append(("seed", e + UNPACK_DELAY + SEED_DELAY, slot, index))
        for s in (0, 1):
            self.slot_taken[s] = (self.slot_taken[s] and not self.slot_release[s]) or (
                accept is not None and accept[1] == s)
        old_active = list(self.active)
        older = self.older
        entered = False
        for _, _, slot, index in unp:
            if not old_active[1 - slot] or (self.age == "accepted" and release[1 - slot]):
                older = slot
                entered = True
        if self.age == "accepted" and not entered and release[self.older]:
            older = 1 - self.older
        self.older = older
        for s in (0, 1):
            if any(u[2] == s for u in unp):
                self.active[s] = 1
                self.ready[s] = 0
                self.phase[s] = 0
                index = [u[3] for u in unp if u[2] == s][0]
                self.op[s] = self.t.operations(self.requests[index][0])
                self.index_of = getattr(self, "index_of", {})
                self.index_of[s] = index
            elif release[s]:
                self.active[s] = 0
            if any(x[2] == s for x in seed) or (resolve is not None and resolve[0] == s and resolve[1] != BACK):
                self.ready[s] = 1
            elif grant == s:
                self.ready[s] = 0
            if grant == s and not any(u[2] == s for u in unp):
                self.phase[s] += 1
        self.slot_release = release

        old_a = self.a
        old_b = self.b
        if back_last:
            if self.a is not None and not a_advance:
                raise AssertionError("remainder stage a overrun")
            self.a = self.index_of[self.loop[0]]
        elif a_advance:
            self.a = None
        if a_advance:
            self.b = old_a
        elif b_advance:
            self.b = None
        if record_taken:
            self.result[self.rnd] = c + PACK_DELAY
        if b_advance:
            self.rnd = old_b
        elif record_taken:
            self.rnd = None
        self.record_count += (1 if back_grant else 0) - (1 if record_taken else 0)

        self.loop = self.multiple
        self.multiple = None if self.select is None else self.select
        self.select = issued
        self.issuing = next_issuing
        self.current = next_current
        return new_pending


def lone(k, sqrt, age="accepted"):
    s = Schedule(k, [(sqrt, 0)], age=age).run()
    return s.result[0] - s.accepted[0]


def interval(k, count=128, sqrt_pattern=None, age="accepted"):
    requests = []
    for i in range(count):
        sqrt = sqrt_pattern(i) if sqrt_pattern else False
        requests.append((sqrt, 0))
    s = Schedule(k, requests, age=age).run()
    results = sorted(s.result)
    # skip the first results while the two slots fall into step
    settled = results[8:]
    mean = (settled[-1] - settled[0]) / (len(settled) - 1)
    latency = max(r - a for r, a in zip(s.result, s.accepted))
    return mean, latency


def read_flags(path):
    """The square-root flag of each operation in a unit test vector file."""
    flags = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//") and line[0] != "f":
                flags.append(line[0] == "1")
    return flags


def replay(path, ks, age="accepted"):
    """Mean interval as the unit testbench measures it: first to last result."""
    flags = read_flags(path)
    for k in ks:
        s = Schedule(k, [(sqrt, 0) for sqrt in flags], age=age).run(limit=10 ** 6)
        results = sorted(s.result)
        mean = (results[-1] - results[0]) / (len(results) - 1)
        divides = [r - a for r, a, f in zip(s.result, s.accepted, flags) if not f]
        roots = [r - a for r, a, f in zip(s.result, s.accepted, flags) if f]
        print("k = %d: %d operations back to back, mean interval %.2f, last divide latency %s, "
              "last square root latency %s" % (
                  k, len(flags), mean, divides[-1] if divides else "-", roots[-1] if roots else "-"))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-k", type=int, nargs="*", default=[2, 3, 4, 5, 6])
    parser.add_argument("--count", type=int, default=128)
    parser.add_argument("--vectors", help="replay the traffic of a unit test vector file, back to back")
    parser.add_argument("--age", choices=AGES, default="accepted", help="the rule that moves older")
    args = parser.parse_args()
    if args.vectors:
        return replay(args.vectors, args.k, args.age)
    ok = True
    print("%2s %13s %13s %15s %15s %15s" % ("k", "lone divide", "lone sqrt", "divide interval",
                                              "mixed interval", "sqrt interval"))
    for k in args.k:
        divide = lone(k, False, args.age)
        root = lone(k, True, args.age)
        mean, _ = interval(k, args.count, age=args.age)
        mixed, _ = interval(k, args.count, lambda i: i % 2 == 1, args.age)
        roots, _ = interval(k, args.count, lambda i: True, args.age)
        met = divide <= LATENCY_BOUND and mean <= INTERVAL_BOUND
        print("%2d %13d %13d %15.2f %15.2f %15.2f  %s" % (k, divide, root, mean, mixed, roots,
                                                         "meets 56 and 28" if met else "misses"))
        if k == DIGITS_PER_PASS:
            ok &= met
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
