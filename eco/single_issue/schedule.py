#!/usr/bin/env python3
"""Single-issue interval from release 1.0's cycle model, with the ready term of release 1.1."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from schedule import Schedule, lone  # noqa: E402


class SingleIssue(Schedule):
    # the offer waits while either slot is held, as iss_ready does with the bit set
    def edge(self, e, pending):
        waiting = self.next_request < len(self.requests) and (self.slot_taken[0] or self.slot_taken[1])
        if not waiting:
            return super().edge(e, pending)
        offer = self.requests[self.next_request]
        self.requests[self.next_request] = (offer[0], float("inf"))
        try:
            return super().edge(e, pending)
        finally:
            self.requests[self.next_request] = offer


def acceptances(k, sqrt, count):
    s = SingleIssue(k, [(sqrt, 0)] * count).run(limit=10 ** 6)
    gaps = {b - a for a, b in zip(s.accepted, s.accepted[1:])}
    latencies = {r - a for r, a in zip(s.result, s.accepted)}
    return gaps, latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-k", type=int, default=6)
    parser.add_argument("--count", type=int, default=128)
    parser.add_argument("--expect", type=int, help="the divide interval that the plan gives")
    args = parser.parse_args()
    ok = True
    for name, sqrt in (("divide", False), ("square root", True)):
        gaps, latencies = acceptances(args.k, sqrt, args.count)
        print("k = %d, %s: acceptances %s cycles apart, latency %s (lone %d)" % (
            args.k, name, sorted(gaps), sorted(latencies), lone(args.k, sqrt)))
        if len(gaps) != 1 or latencies != {lone(args.k, sqrt)}:
            ok = False
        if not sqrt and args.expect is not None and gaps != {args.expect}:
            print("single issue: divides %s cycles apart, the plan gives %d" % (sorted(gaps), args.expect))
            ok = False
    print("single issue %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
