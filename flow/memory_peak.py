#!/usr/bin/env python3
# Peak memory of a running process tree

import argparse
import os
import sys
import time

PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


def children_of():
    """Children of every process, from the parents that /proc gives."""
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as source:
                fields = source.read().rsplit(")", 1)[1].split()
            parents[int(entry)] = int(fields[1])
        except (OSError, IndexError, ValueError):
            continue
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    return children


def tree_kb(root):
    """Resident memory summed over a process and all its descendants, in kB."""
    children = children_of()
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        try:
            with open(f"/proc/{pid}/statm") as source:
                total += int(source.read().split()[1]) * PAGE_KB
        except (OSError, IndexError, ValueError):
            pass
        stack.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description="Sample a process tree's resident memory until it ends.")
    parser.add_argument("--pid", type=int, required=True, help="root of the process tree")
    parser.add_argument("--name", required=True, help="name in the report line")
    parser.add_argument("--out", required=True, help="file for the report line")
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
    args = parser.parse_args()

    # Sample until the root process is gone
    start = time.time()
    peak_kb, peak_at = 0, 0.0
    while os.path.exists(f"/proc/{args.pid}"):
        used = tree_kb(args.pid)
        if used > peak_kb:
            peak_kb, peak_at = used, time.time() - start
        time.sleep(args.interval)
    line = (f"{args.name}: peak {peak_kb / 1024 / 1024:.1f} GB resident at {peak_at / 60:.1f} min, "
            f"ran {(time.time() - start) / 60:.1f} min")
    with open(args.out, "w") as target:
        target.write(line + "\n")
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
