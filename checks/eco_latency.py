#!/usr/bin/env python3
# Step latency of the ECO netlist against the base netlist

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNNER = os.path.join(ROOT, "tools", "run_netlist_bench.sh")
TIMEOUT = 3600
PRINTED = 20
BEAT = re.compile(r"^step (\d+) beat (\d+) cycle (\d+) data (\S+)$")
FIRST = re.compile(r"^step (\d+) first_beat (\d+)$")
END = re.compile(r"^step (\d+) end (\d+)$")
KNOWN_DATA = re.compile(r"^[0-9a-f]+$")


class LogError(Exception):
    pass


class BeatLog:
    """First beat, end and every beat of each step, as the bench's beat lines give them."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise LogError(f"no beat log {path}")
        self.path = path
        self.first = {}
        self.end = {}
        self.beats = {}
        with open(path) as source:
            for number, line in enumerate(source, 1):
                line = line.strip()
                if not line:
                    continue
                match = BEAT.match(line)
                if match:
                    step, beat, cycle = (int(value) for value in match.groups()[:3])
                    self.store(self.beats, (step, beat), (cycle, match.group(4).lower()), path, number)
                    continue
                match = FIRST.match(line) or END.match(line)
                if match:
                    table = self.first if match.re is FIRST else self.end
                    self.store(table, int(match.group(1)), int(match.group(2)), path, number)
                    continue
                raise LogError(f"{path}:{number}: unread line: {line[:80]}")

    @staticmethod
    def store(table, key, value, path, number):
        if key in table:
            raise LogError(f"{path}:{number}: step {key} is given twice")
        table[key] = value

    def steps(self):
        return sorted({step for step, _ in self.beats} | set(self.first) | set(self.end))

    def summary(self):
        steps = self.steps()
        if not steps:
            return "no beats"
        return (f"{len(steps)} steps, {len(self.beats)} beats, first beat of step {steps[0]} at cycle "
                f"{self.first.get(steps[0])}, end of step {steps[-1]} at cycle {self.end.get(steps[-1])}")


def differences(base, eco):
    """Every beat, first beat and step end that differs, cycle for cycle."""
    found = []
    for name, log in (("base", base), ("ECO", eco)):
        if not log.beats:
            found.append(f"the {name} run wrote no beats")
    for step in sorted(set(base.steps()) | set(eco.steps())):
        for what, table_base, table_eco in (("first beat", base.first, eco.first), ("end", base.end, eco.end)):
            before, after = table_base.get(step), table_eco.get(step)
            if before != after:
                found.append(f"step {step}: {what} at cycle {'none' if after is None else after} in the ECO, "
                             f"{'none' if before is None else before} in the base")
        beats = sorted({beat for s, beat in base.beats if s == step} | {beat for s, beat in eco.beats if s == step})
        for beat in beats:
            before, after = base.beats.get((step, beat)), eco.beats.get((step, beat))
            if before is None or after is None:
                found.append(f"step {step} beat {beat}: only the {'ECO' if before is None else 'base'} has it")
            elif before[0] != after[0]:
                found.append(f"step {step} beat {beat}: cycle {after[0]} in the ECO, {before[0]} in the base")
            elif before[1] != after[1]:
                found.append(f"step {step} beat {beat}: data {after[1]} in the ECO, {before[1]} in the base")
            elif not KNOWN_DATA.match(before[1]):
                found.append(f"step {step} beat {beat}: data {before[1]} is not known in either run")
    return found


def simulate(name, netlist, work, args):
    """Run the bench on a netlist; the path of its beat log, or a reason for failing."""
    folder = os.path.join(work, name)
    beats = os.path.join(folder, "beats.txt")
    command = ["bash", RUNNER, "--netlist", os.path.abspath(netlist), "--work", folder, "--test", args.test,
               "--seed", str(args.seed), "--threads", str(args.threads), "--beat-log", beats]
    print(f"eco latency: {name}: simulating {netlist}", flush=True)
    if os.path.exists(beats):
        os.remove(beats)
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, f"the {name} simulation did not end in {TIMEOUT} s"
    except OSError as error:
        return None, f"the {name} simulation could not start: {error}"
    for line in result.stdout.splitlines():
        print(f"   {line}", flush=True)
    print(f"eco latency: {name}: {time.time() - started:.0f} s", flush=True)
    if result.returncode:
        return beats, f"the {name} simulation failed (exit {result.returncode}, see {folder})"
    return beats, None


def judge(base_path, eco_path):
    """Differences between two beat logs; a log that can't be read is one."""
    try:
        base, eco = BeatLog(base_path), BeatLog(eco_path)
    except LogError as error:
        return [str(error)], None, None
    return differences(base, eco), base, eco


def report(found):
    for text in found[:PRINTED]:
        print(f"   FAIL {text}", flush=True)
    if len(found) > PRINTED:
        print(f"   ({len(found) - PRINTED} more differences)", flush=True)
    if found:
        print(f"eco latency: FAIL ({len(found)} difference{'s' if len(found) > 1 else ''})")
        return 1
    print("eco latency: PASS")
    return 0


def run(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    print(f"eco latency: +test={args.test} on base {args.base} and ECO {args.eco}, {args.threads} threads", flush=True)
    found = []
    logs = {}
    for name, netlist in (("base", args.base), ("eco", args.eco)):
        beats, failure = simulate(name, netlist, work, args)
        if failure:
            found.append(failure)
        logs[name] = beats
    if all(path and os.path.isfile(path) for path in logs.values()):
        compared, base, eco = judge(logs["base"], logs["eco"])
        found += compared
        if base and eco:
            print(f"   base: {base.summary()}", flush=True)
            print(f"   ECO:  {eco.summary()}", flush=True)
    return report(found)


def reference_lines(steps=10, beats=64):
    """Beat lines of a small made-up workload: first beat 6400 cycles after each strobe."""
    lines = []
    for step in range(steps):
        first = 31069 + 6850 * step
        lines.append(f"step {step} first_beat {first}")
        for beat in range(beats):
            data = (0x9E3779B97F4A7C15 * (step * beats + beat + 1)) & (2 ** 64 - 1)
            lines.append(f"step {step} beat {beat} cycle {first + beat} data {data:016x}")
        lines.append(f"step {step} end {first + beats - 1}")
    return lines


def shift_beat(lines, step, beat, cycles):
    prefix = f"step {step} beat {beat} cycle "
    return [f"{prefix}{int(line[len(prefix):].split()[0]) + cycles} data {line.split()[-1]}"
            if line.startswith(prefix) else line for line in lines]


def self_test(args):
    work = os.path.abspath(os.path.join(args.work, "self_test"))
    os.makedirs(work, exist_ok=True)
    failures = 0
    if args.base_given:
        beats, failure = simulate("base", args.base, work, args)
        if failure:
            print(f"self-test: {failure}\neco latency self-test: FAIL")
            return 1
        with open(beats) as source:
            lines = [line.strip() for line in source if line.strip()]
        print(f"self-test: reference from the simulation of {args.base}: {len(lines)} lines", flush=True)
    else:
        lines = reference_lines()
        print(f"self-test: made-up reference of {len(lines)} lines", flush=True)
    beat_lines = [line for line in lines if " beat " in line]
    if not beat_lines:
        print("self-test: the reference has no beats\neco latency self-test: FAIL")
        return 1
    step, beat = (int(word) for word in beat_lines[min(len(beat_lines) - 1, len(beat_lines) // 2 + 20)].split()[1:4:2])
    data_line = next(i for i, line in enumerate(lines) if line.startswith(f"step {step} beat {beat} "))
    flipped = list(lines)
    words = flipped[data_line].split()
    words[-1] = f"{int(words[-1], 16) ^ 1:0{len(words[-1])}x}"
    flipped[data_line] = " ".join(words)
    first_step = int(lines[0].split()[1])
    cases = [
        ("same", lines, True),
        ("beat_one_cycle_late", shift_beat(lines, step, beat, 1), False),
        ("data_bit_flipped", flipped, False),
        ("first_beat_later", [line.replace(f"step {first_step} first_beat ", f"step {first_step} first_beat 1")
                              for line in lines], False),
        ("end_later", [f"{line}0" if line.startswith(f"step {step} end ") else line for line in lines], False),
        ("beat_missing", [line for i, line in enumerate(lines) if i != data_line], False),
        ("extra_step", lines + ["step 999 first_beat 1", "step 999 beat 0 cycle 1 data 0", "step 999 end 1"], False),
        ("unknown_data", None, False),
        ("no_beats", [], False),
        ("unread_line", lines[:5] + ["step 0 beat 1 cycle"] + lines[5:], False),
    ]
    reference = os.path.join(work, "reference.txt")
    with open(reference, "w") as out:
        out.write("\n".join(lines) + "\n")
    for name, case_lines, expect_pass in cases:
        path = os.path.join(work, f"{name}.txt")
        base_path = reference
        if case_lines is None:
            # An unknown beat in both runs must not compare equal
            words = lines[data_line].split()
            words[-1] = "x" * len(words[-1])
            case_lines = lines[:data_line] + [" ".join(words)] + lines[data_line + 1:]
            base_path = path
        with open(path, "w") as out:
            out.write("\n".join(case_lines) + ("\n" if case_lines else ""))
        found, _, _ = judge(base_path, path)
        good = (not found) == expect_pass
        failures += not good
        print(f"self-test: {name:20s} expected {'PASS' if expect_pass else 'FAIL'}, got "
              f"{'PASS' if not found else 'FAIL'}{'' if good else '  <-- WRONG'}", flush=True)
        if found:
            print(f"    {found[0]}", flush=True)

    # A simulation that can't run fails the comparison
    _, failure = simulate("missing", os.path.join(work, "no_such_netlist.v"), work, args)
    good = failure is not None
    failures += not good
    print(f"self-test: {'missing_netlist':20s} expected FAIL, got {'FAIL' if failure else 'PASS'}"
          f"{'' if good else '  <-- WRONG'}", flush=True)
    print(f"self-test: {len(cases) + 1 - failures} of {len(cases) + 1} cases as expected")
    print("eco latency self-test: " + ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the bench's output beats on the base and ECO netlists.")
    parser.add_argument("--base", help="base netlist (build/flow/6_final.v)")
    parser.add_argument("--eco", default=os.path.join(ROOT, "build", "eco", "6_final.v"))
    parser.add_argument("--test", default="workload", help="the bench's +test run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "eco_latency"))
    parser.add_argument("--self-test", action="store_true",
                        help="compare a reference log with faulty copies; with --base, the reference is simulated")
    args = parser.parse_args()
    args.base_given = args.base is not None
    if args.base is None:
        args.base = os.path.join(ROOT, "build", "flow", "6_final.v")
    sys.exit(self_test(args) if args.self_test else run(args))


if __name__ == "__main__":
    main()
