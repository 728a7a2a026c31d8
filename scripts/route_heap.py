#!/usr/bin/env python3
"""Live memory of a detailed-routing session by owner, from a jemalloc heap profile.

Reads one profile written by jemalloc's sampling profiler (MALLOC_CONF prof:true, lg_prof_sample:20), scales each
sampled stack back to its expected bytes the way jemalloc's own reader does, names the frames from the dynamic
symbols of the mapped objects (nm -D), and sums the bytes by the first owner found on each stack. Exits 1 on a
file with no stacks or no library map, since a profile that can't be read is no figure.
"""
import argparse
import bisect
import collections
import math
import re
import subprocess
import sys

OWNERS = [
    ("route worker: DRC engine set-up (FlexGCWorker init)", "FlexGCWorker::Impl::init"),
    ("route worker: DRC engine, other", "FlexGCWorker"),
    ("route worker: grid graph", "FlexGridGraph"),
    ("route worker: other", "FlexDRWorker"),
    ("pin access", "FlexPA"),
    ("track assignment", "FlexTA"),
    ("database", "odb::"),
    ("timing engine", "sta::"),
]
MAP_LINE = re.compile(r"([0-9a-f]+)-([0-9a-f]+) (\S+) ([0-9a-f]+) \S+ \d+\s+(\S+)?")


def load_symbols(library, cache):
    if library not in cache:
        table = []
        for flag in (["-D"], []):
            out = subprocess.run(["nm", *flag, "-C", "--defined-only", library], capture_output=True, text=True).stdout
            for line in out.splitlines():
                parts = line.split(" ", 2)
                if len(parts) == 3 and parts[1] in "TtWw":
                    table.append((int(parts[0], 16), parts[2]))
        table.sort()
        cache[library] = table
    return cache[library]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("profile")
    parser.add_argument("--top", type=int, default=0, help="also print the N largest stacks")
    args = parser.parse_args()
    text = open(args.profile).read()
    if "MAPPED_LIBRARIES:" not in text:
        sys.exit(f"{args.profile}: no library map, not a complete heap profile")
    body, maps = text.split("MAPPED_LIBRARIES:", 1)
    segments, bases = [], {}
    for line in maps.strip().splitlines():
        match = MAP_LINE.match(line)
        if not match or not match.group(5):
            continue
        low, high, offset, library = int(match.group(1), 16), int(match.group(2), 16), int(match.group(4), 16), match.group(5)
        if offset == 0 and library not in bases:
            bases[library] = low
        if "x" in match.group(3):
            segments.append((low, high, library))
    cache = {}

    def name(address):
        for low, high, library in segments:
            if low <= address < high:
                table = load_symbols(library, cache)
                index = bisect.bisect_right(table, (address - bases.get(library, low), "\uffff")) - 1
                return library.rsplit("/", 1)[-1] + ":" + (table[index][1] if index >= 0 else "?")
        return hex(address)

    stacks = collections.Counter()
    current = None
    for line in body.splitlines():
        if line.startswith("@"):
            current = tuple(int(a, 16) for a in line[1:].split())
        elif current is not None and line.strip().startswith("t*:"):
            match = re.match(r"\s*t\*: (\d+): (\d+)", line)
            if not match:
                sys.exit(f"{args.profile}: unparsed line: {line.strip()}")
            objects, sampled = int(match.group(1)), int(match.group(2))
            if objects:
                stacks[current] += sampled / (1 - math.exp(-(sampled / objects) / 2 ** 20))
            current = None
    if not stacks:
        sys.exit(f"{args.profile}: no sampled stacks")
    owners = collections.Counter()
    named = {}
    for stack, size in stacks.items():
        frames = [name(a - 1) for a in stack]
        named[stack] = frames
        joined = " | ".join(frames)
        owners[next((label for label, key in OWNERS if key in joined), "other")] += size
    total = sum(owners.values())
    print(f"live memory in {args.profile}: {total / 1e9:.2f} GB (sampled stacks scaled)")
    for label, size in owners.most_common():
        print(f"{size / 1e9:7.2f} GB {100 * size / total:5.1f}%  {label}")
    for stack, size in sorted(stacks.items(), key=lambda item: -item[1])[: args.top]:
        print(f"\n{size / 1e9:.2f} GB")
        for frame in [f for f in named[stack] if "jemalloc" not in f][:8]:
            print("   ", frame[:140])


if __name__ == "__main__":
    main()
