#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# chain_lengths.py : top-level chain lengths from each level's chain list
# ---------------------------------------------------------------------------

# Lane L holds top chains 2L and 2L+1, the update partition chains 8 and 9,
# and the top its own chains 10 and 11. Each list has one flop a line:
# chain, position, clock, instance.

import argparse
from collections import Counter


def lengths(path):
    counts = Counter()
    with open(path) as chains:
        for line in chains:
            words = line.split()
            if len(words) != 4:
                raise SystemExit(f"{path}: unreadable line: {line.rstrip()}")
            counts[int(words[0])] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True)
    parser.add_argument("--update", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    lane = lengths(arguments.lane)
    update = lengths(arguments.update)
    top = lengths(arguments.top)
    chains = {}
    for copy in range(4):
        chains[2 * copy] = lane[0]
        chains[2 * copy + 1] = lane[1]
    chains[8] = update[0]
    chains[9] = update[1]
    chains[10] = top[10]
    chains[11] = top[11]
    if 0 in chains.values():
        raise SystemExit("a chain list has no flops for one of its chains")
    print(" ".join(f"+length{chain}={length}" for chain, length in sorted(chains.items())))


if __name__ == "__main__":
    main()
