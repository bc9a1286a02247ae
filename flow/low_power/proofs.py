#!/usr/bin/env python3
# Unit proofs of the low-power revision

import argparse
import os
import re
import subprocess
import sys

DONE = re.compile(r"\[(?P<workdir>[^\]]+)\] DONE \((?P<verdict>[A-Z]+), rc=\d+\)")
UNDECIDED = {"UNKNOWN", "TIMEOUT"}


def read_undecided(path):
    """Proofs that may end undecided, each with the depth it reached and the reason."""
    listed = {}
    if not os.path.exists(path):
        return listed
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split(None, 2)
            if len(words) < 3 or not words[1].isdigit():
                raise ValueError(f"{path}:{number}: give the proof, its depth and the reason: {line.strip()}")
            listed[words[0]] = (int(words[1]), words[2])
    return listed


def run_proof(sby_file, work, log):
    """Run every task of one file from its own folder, where its [files] paths start, and return each task's verdict."""
    name = os.path.splitext(os.path.basename(sby_file))[0]
    prefix = os.path.join(work, name)
    with open(log, "w") as output:
        status = subprocess.run(["sby", "-f", "--prefix", prefix, os.path.basename(sby_file)],
                                cwd=os.path.dirname(sby_file), stdout=output, stderr=subprocess.STDOUT).returncode
    verdicts = {}
    with open(log) as output:
        for line in output:
            match = DONE.search(line)
            if match:
                verdicts[os.path.basename(match.group("workdir"))] = match.group("verdict")
    if not verdicts:
        verdicts[name] = "ERROR"
    elif status != 0 and all(verdict == "PASS" for verdict in verdicts.values()):
        verdicts[name] = "ERROR"
    return verdicts


def main():
    parser = argparse.ArgumentParser(description="Run the unit proofs and judge each task's verdict.")
    parser.add_argument("--proofs", default="lowpower/proofs", help="folder of the .sby files")
    parser.add_argument("--work", default="build/lowpower/proofs", help="folder for the proofs' work folders")
    args = parser.parse_args()

    proofs = os.path.abspath(args.proofs)
    work = os.path.abspath(args.work)
    files = sorted(os.path.join(proofs, name) for name in os.listdir(proofs) if name.endswith(".sby")) \
        if os.path.isdir(proofs) else []
    if not files:
        print(f"proofs: no .sby file in {args.proofs}")
        print("proofs: FAIL")
        return 1
    try:
        listed = read_undecided(os.path.join(proofs, "undecided.txt"))
    except ValueError as error:
        print(f"proofs: {error}")
        print("proofs: FAIL")
        return 1
    os.makedirs(work, exist_ok=True)

    # Run each file and judge its tasks
    passed = failed = undecided = 0
    for sby_file in files:
        name = os.path.splitext(os.path.basename(sby_file))[0]
        log = os.path.join(work, f"{name}.log")
        print(f"proofs: running {os.path.relpath(sby_file)}", flush=True)
        for task, verdict in sorted(run_proof(sby_file, work, log).items()):
            entry = listed.get(task, listed.get(name))
            if verdict == "PASS":
                passed += 1
                print(f"proofs: {task} PASS")
            elif verdict in UNDECIDED and entry:
                undecided += 1
                print(f"proofs: {task} UNDECIDED (listed) at depth {entry[0]}: {entry[1]}")
            else:
                failed += 1
                print(f"proofs: {task} {verdict}, see {os.path.relpath(log)}")
    print(f"proofs: {passed} passed, {failed} failed, {undecided} undecided (listed)")
    if failed:
        print("proofs: FAIL")
    elif undecided:
        print(f"proofs: OPEN, {undecided} listed as undecided")
    else:
        print("proofs: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
