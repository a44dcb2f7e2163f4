#!/usr/bin/env python3
"""Cycle model of a partition's dispatch, hops and reorder ring.

Prints the steady copy rate for several list mixes and sizes. Bank conflicts
and lookup bubbles are left out, so the figures are upper bounds.
"""
import random


def copy_rate(contexts, records, slots, lists, cycles=20000, hop=4):
    written = {}
    context_ends = []
    record_ends = []
    allocated = 0
    head = 0
    taken = 0
    copies = 0
    for cycle in range(cycles):
        context_ends = [end for end in context_ends if end > cycle]

        # ring head
        if written.get(head, cycles) <= cycle:
            del written[head]
            head += 1
            if cycle >= cycles // 2:
                copies += 1
            if record_ends and record_ends[0] == head:
                record_ends.pop(0)

        # dispatch, one descriptor a cycle at most
        count = lists[taken % len(lists)]
        if len(context_ends) < contexts and len(record_ends) < records and allocated - head + count <= slots:
            for copy in range(count):
                written[allocated + copy] = cycle + hop * (copy + 1) + 1
            allocated += count
            record_ends.append(allocated)
            context_ends.append(cycle + hop * count + 1)
            taken += 1
    return copies / (cycles - cycles // 2)


def main():
    draw = random.Random(1)
    mixes = {
        "mixed 16 + 15 x 1": [16] + [1] * 15,
        "uniform 1 to 16": [draw.randint(1, 16) for _ in range(5000)],
        "24 copies": [24],
        "63 copies": [63],
    }
    # records equal to contexts model a context held until its last copy has left
    sizes = [(20, 20, 80), (20, 32, 80), (18, 32, 72), (18, 40, 72), (18, 64, 72), (18, 72, 72),
             (12, 64, 64), (24, 96, 96)]
    print("contexts records slots  " + "  ".join(f"{name:>17}" for name in mixes) + "  lowest, n + N x 1")
    for contexts, records, slots in sizes:
        rates = [copy_rate(contexts, records, slots, lists) for lists in mixes.values()]

        # one n-copy list followed by N 1-copy lists, for n up to 16 and N up to 100
        lowest = min((copy_rate(contexts, records, slots, [n] + [1] * short, cycles=6000), n, short)
                     for n in (4, 8, 12, 16) for short in range(101))
        print(f"{contexts:8} {records:7} {slots:5}  " + "  ".join(f"{rate:17.3f}" for rate in rates)
              + f"  {lowest[0]:.3f} at {lowest[1]} + {lowest[2]} x 1")


if __name__ == "__main__":
    main()
