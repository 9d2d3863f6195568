#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from schedule import AGES, Schedule, read_flags  # noqa: E402

LIMIT = 10


def read_trace(path):
    ready = {}
    results = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == 'ready':
                ready[int(fields[1])] = fields[2] == '1'
            elif fields[0] == 'result':
                results[int(fields[1])] = (int(fields[2]), int(fields[3]))
            else:
                raise ValueError('unknown trace line: %s' % line.strip())
    return ready, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--vectors', required=True, help='vector file that iter_tb.sv ran')
    parser.add_argument('--trace', required=True, help='timing trace written by iter_tb.sv')
    parser.add_argument('-k', type=int, default=6)
    parser.add_argument('--age', choices=AGES, default='accepted', help='the cycle model\'s rule that moves older')
    arguments = parser.parse_args()

    flags = read_flags(arguments.vectors)
    ready, results = read_trace(arguments.trace)
    if len(results) != len(flags) or sorted(results) != list(range(len(flags))):
        print('iter_timing: the trace holds %d results of %d operations' % (len(results), len(flags)))
        return 1

    # the model accepts its first operation at edge 1, so one offset maps its
    # edges and cycles onto the testbench's
    offset = results[0][0] - 1
    first = min(ready)
    last = max(ready)

    # no record reaches the pack unit outside the traced cycles
    def rnd_ready(cycle):
        if not first <= cycle + offset <= last:
            return True
        return ready[cycle + offset]

    model = Schedule(arguments.k, [(sqrt, 0) for sqrt in flags], rnd_ready, arguments.age).run(limit=10 ** 7)
    stalled = sum(1 for value in ready.values() if not value)
    wrong = 0
    for index, sqrt in enumerate(flags):
        accepted, taken = results[index]
        # res_valid follows the cycle of the take, which ends at the take edge, by three cycles
        simulated = (accepted - offset, taken - 1 + 3 - offset)
        modelled = (model.accepted[index], model.result[index])
        if simulated != modelled:
            wrong += 1
            if wrong <= LIMIT:
                print('iter_timing: operation %d (%s) accepted at edge %d with res_valid in cycle %d, '
                      'the cycle model gives %d and %d'
                      % (index, 'square root' if sqrt else 'divide', simulated[0], simulated[1],
                         modelled[0], modelled[1]))
    print('iter_timing: %d operations, rnd_ready low in %d of %d cycles, %d differ from the cycle model'
          % (len(flags), stalled, len(ready), wrong))
    return 1 if wrong else 0


if __name__ == '__main__':
    sys.exit(main())
