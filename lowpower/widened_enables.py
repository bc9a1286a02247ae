#!/usr/bin/env python3
# Widened and narrowed gate enables

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each widened edit makes the enable high in one stop phase, and each narrowed
# edit drops one load from it. An edit names the bench run that reaches its
# phase first and the assertion that must fail there.
EDITS = [
    # reduction
    {
        "gate": "u_reduce.u_tree_clock_gate",
        "kind": "widened",
        "file": "rtl/pcg_reduce.sv",
        "original": "  assign tree_clock_enable = (|lane_valid) | in_valid | tree_valid | accumulate_valid | spmv_start;",
        "replacement": "  assign tree_clock_enable = (|lane_valid) | in_valid | tree_valid | accumulate_valid | spmv_start | closed_valid;",
        "edit": "OR in closed_valid",
        "run": "+test=workload",
        "assertion": "tree_clock_stops",
    },
    {
        "gate": "u_reduce.u_tree_clock_gate",
        "kind": "narrowed",
        "file": "rtl/pcg_reduce.sv",
        "original": "  assign tree_clock_enable = (|lane_valid) | in_valid | tree_valid | accumulate_valid | spmv_start;",
        "replacement": "  assign tree_clock_enable = (|lane_valid) | in_valid | tree_valid | accumulate_valid;",
        "edit": "drop spmv_start",
        "run": "+test=workload",
        "assertion": "tree_clock_loads",
    },
    {
        "gate": "u_reduce.u_row_clock_gate",
        "kind": "widened",
        "file": "rtl/pcg_reduce.sv",
        "original": "  assign row_clock_enable = closed_valid | (|row_pipe_valid);",
        "replacement": "  assign row_clock_enable = closed_valid | (|row_pipe_valid) | row_valid;",
        "edit": "OR in row_valid",
        "run": "+test=parity",
        "assertion": "row_clock_stops",
    },
    {
        "gate": "u_reduce.u_row_clock_gate",
        "kind": "narrowed",
        "file": "rtl/pcg_reduce.sv",
        "original": "  assign row_clock_enable = closed_valid | (|row_pipe_valid);",
        "replacement": "  assign row_clock_enable = |row_pipe_valid;",
        "edit": "drop closed_valid",
        "run": "+test=workload",
        "assertion": "row_clock_loads",
    },
    {
        "gate": "u_reduce.u_pq_clock_gate",
        "kind": "widened",
        "file": "rtl/pcg_reduce.sv",
        "original": "  assign pq_clock_enable = (row_pipe_valid[2] & ~warm) | pq_low_valid | pq_term_valid | spmv_start;",
        "replacement": "  assign pq_clock_enable = row_pipe_valid[2] | pq_low_valid | pq_term_valid | spmv_start;",
        "edit": "drop ~warm from row_pipe_valid[2] & ~warm",
        "run": "+test=workload",
        "assertion": "pq_clock_stops",
    },
    {
        "gate": "u_reduce.u_pq_clock_gate",
        "kind": "narrowed",
        "file": "rtl/pcg_reduce.sv",
        "original": "  assign pq_clock_enable = (row_pipe_valid[2] & ~warm) | pq_low_valid | pq_term_valid | spmv_start;",
        "replacement": "  assign pq_clock_enable = (row_pipe_valid[2] & ~warm) | pq_low_valid | pq_term_valid;",
        "edit": "drop spmv_start",
        "run": "+test=workload",
        "assertion": "pq_clock_loads",
    },

    # vector unit
    {
        "gate": "u_vector.u_sample_gate",
        "kind": "widened",
        "file": "rtl/pcg_vector.sv",
        "original": "  assign sample_clock_enable = pass_start | spmv_start | row_valid;",
        "replacement": "  assign sample_clock_enable = pass_start | spmv_start | row_valid | pass_wait;",
        "edit": "OR in pass_wait",
        "run": "+test=workload",
        "assertion": "sample_clock_stops",
    },
    {
        "gate": "u_vector.u_sample_gate",
        "kind": "narrowed",
        "file": "rtl/pcg_vector.sv",
        "original": "  assign sample_clock_enable = pass_start | spmv_start | row_valid;",
        "replacement": "  assign sample_clock_enable = pass_start | spmv_start;",
        "edit": "drop row_valid",
        "run": "+test=workload",
        "assertion": "sample_clock_on_pulses",
    },
    {
        "gate": "u_vector.u_broadcast_gate",
        "kind": "widened",
        "file": "rtl/pcg_vector.sv",
        "original": "  assign broadcast_clock_enable = pass_busy & writes_gathers;",
        "replacement": "  assign broadcast_clock_enable = pass_busy;",
        "edit": "drop writes_gathers",
        "run": "+test=workload",
        "assertion": "broadcast_clock_stops_in_other_passes",
    },
    {
        "gate": "u_vector.u_broadcast_gate",
        "kind": "narrowed",
        "file": "rtl/pcg_vector.sv",
        "original": "  assign broadcast_clock_enable = pass_busy & writes_gathers;",
        "replacement": "  assign broadcast_clock_enable = (pass_wait | pass_issue) & writes_gathers;",
        "edit": "drop pass_drain from pass_busy",
        "run": "+test=workload",
        "assertion": "broadcast_clock_on_nodes",
    },
    {
        "gate": "u_vector.u_precondition_gate",
        "kind": "widened",
        "file": "rtl/pcg_vector.sv",
        "original": "  assign precondition_clock_enable = pass_busy & uses_dinv;",
        "replacement": "  assign precondition_clock_enable = pass_busy;",
        "edit": "drop uses_dinv",
        "run": "+test=patch_max",
        "assertion": "precondition_clock_stops_in_update_and_flush",
    },
    {
        "gate": "u_vector.u_precondition_gate",
        "kind": "narrowed",
        "file": "rtl/pcg_vector.sv",
        "original": "  assign precondition_clock_enable = pass_busy & uses_dinv;",
        "replacement": "  assign precondition_clock_enable = (pass_wait | pass_issue) & uses_dinv;",
        "edit": "drop pass_drain from pass_busy",
        "run": "+test=workload",
        "assertion": "precondition_clock_on_nodes",
    },
    {
        "gate": "u_vector.u_rz_gate",
        "kind": "widened",
        "file": "rtl/pcg_vector.sv",
        "original": "  assign rz_clock_enable = pass_busy & sums_rz;",
        "replacement": "  assign rz_clock_enable = pass_busy;",
        "edit": "drop sums_rz",
        "run": "+test=workload",
        "assertion": "rz_clock_stops_in_other_passes",
    },
    {
        "gate": "u_vector.u_rz_gate",
        "kind": "narrowed",
        "file": "rtl/pcg_vector.sv",
        "original": "  assign rz_clock_enable = pass_busy & sums_rz;",
        "replacement": "  assign rz_clock_enable = (pass_issue | pass_drain) & sums_rz;",
        "edit": "drop pass_wait from pass_busy",
        "run": "+test=workload",
        "assertion": "rz_clock_on_clear_and_sum",
    },
    {
        "gate": "u_vector.u_store_gate",
        "kind": "widened",
        "file": "rtl/pcg_vector.sv",
        "original": "  assign store_clock_enable = pass_busy | row_q_pending | row_dinv_a_pending | row_dinv_b_pending | b_we | x_re | host_req | a_enable | b_enable;",
        "replacement": "  assign store_clock_enable = pass_busy | row_q_pending | row_dinv_a_pending | row_dinv_b_pending | b_we | x_re | host_req | a_enable | b_enable | pass_start;",
        "edit": "OR in pass_start",
        "run": "+test=workload",
        "assertion": "store_clock_stops",
    },
    {
        "gate": "u_vector.u_store_gate",
        "kind": "narrowed",
        "file": "rtl/pcg_vector.sv",
        "original": "  assign store_clock_enable = pass_busy | row_q_pending | row_dinv_a_pending | row_dinv_b_pending | b_we | x_re | host_req | a_enable | b_enable;",
        "replacement": "  assign store_clock_enable = pass_busy | row_q_pending | row_dinv_a_pending | row_dinv_b_pending | x_re | host_req | a_enable | b_enable;",
        "edit": "drop b_we",
        "run": "+test=workload",
        "assertion": "store_clock_on_access",
    },

    # input unit
    {
        "gate": "u_input.u_packet_gate",
        "kind": "widened",
        "file": "rtl/pcg_input.sv",
        "original": "  assign packet_enable = s_axis_tready & (beat_role == STEP);",
        "replacement": "  assign packet_enable = s_axis_tready;",
        "edit": "drop beat_role == STEP",
        "run": "+test=workload",
        "assertion": "packet_clock_stopped",
    },
    {
        "gate": "u_input.u_packet_gate",
        "kind": "narrowed",
        "file": "rtl/pcg_input.sv",
        "original": "  assign packet_enable = s_axis_tready & (beat_role == STEP);",
        "replacement": "  assign packet_enable = s_axis_tready & (beat_role == STEP) & (beat_number != 7'd0);",
        "edit": "drop the first beat (AND in beat_number != 0)",
        "run": "+test=workload",
        "assertion": "packet_clock_at_beat",
    },
    {
        "gate": "u_input.u_patch_gate",
        "kind": "widened",
        "file": "rtl/pcg_input.sv",
        "original": "  assign patch_enable = state_load | walk_end | (switch_write != 2'd0);",
        "replacement": "  assign patch_enable = state_load | walk_end | (switch_write != 2'd0) | b_we;",
        "edit": "OR in b_we",
        "run": "+test=workload",
        "assertion": "patch_clock_only_at_load",
    },
    {
        "gate": "u_input.u_patch_gate",
        "kind": "narrowed",
        "file": "rtl/pcg_input.sv",
        "original": "  assign patch_enable = state_load | walk_end | (switch_write != 2'd0);",
        "replacement": "  assign patch_enable = walk_end | (switch_write != 2'd0);",
        "edit": "drop state_load",
        "run": "+test=workload",
        "assertion": "patch_clock_at_load",
    },

    # output unit
    {
        "gate": "u_output.u_skid_gate",
        "kind": "widened",
        "file": "rtl/pcg_output.sv",
        "original": "  assign skid_enable = arrive | streaming;",
        "replacement": "  assign skid_enable = arrive | streaming | output_start;",
        "edit": "OR in output_start",
        "run": "+test=workload",
        "assertion": "skid_clock_stopped",
    },
    {
        "gate": "u_output.u_skid_gate",
        "kind": "narrowed",
        "file": "rtl/pcg_output.sv",
        "original": "  assign skid_enable = arrive | streaming;",
        "replacement": "  assign skid_enable = arrive;",
        "edit": "drop streaming",
        "run": "+test=workload",
        "assertion": "skid_clock_at_load",
    },

    # register block
    {
        "gate": "u_regs.u_host_gate",
        "kind": "widened",
        "file": "rtl/pcg_regs.sv",
        "original": "  assign host_enable = issue;",
        "replacement": "  assign host_enable = issue | hold_low;",
        "edit": "OR in hold_low",
        "run": "+test=resets",
        "assertion": "host_clock_stopped",
    },
    {
        "gate": "u_regs.u_host_gate",
        "kind": "narrowed",
        "file": "rtl/pcg_regs.sv",
        "original": "  assign host_enable = issue;",
        "replacement": "  assign host_enable = 1'b0;",
        "edit": "drop issue (tie low)",
        "run": "+test=resets",
        "assertion": "host_clock_at_issue",
    },
]


def entry_name(entry):
    return f"{entry['gate'].split('.')[-1]}-{entry['kind']}"


def log_name(run):
    # Name the log the way tb/run.sh does
    return re.sub(r" \+", ",", run.lstrip("+")) + ".log"


def apply_edit(entry, copy):
    path = copy / entry["file"]
    text = path.read_text()
    count = text.count(entry["original"] + "\n")
    if count != 1:
        return f"original text found {count} times in {entry['file']}"
    path.write_text(text.replace(entry["original"] + "\n", entry["replacement"] + "\n"))
    return None


# Verilator stops a run at its first failed assertion, which can hide the expected one when two fail in
# the same cycle, so the copies' runs go on past it
ERROR_LIMIT = "+verilator+error+limit+100"


def write_design(copy, source):
    # Point the copy's design description at the copy, as the lowpower-source rule does
    try:
        prefix = str(copy.relative_to(ROOT))
    except ValueError:
        prefix = str(copy)
    text = (source / "design.json").read_text()
    text = re.sub(r'"(rtl|tb|model)/', lambda match: f'"{prefix}/{match.group(1)}/', text)
    description = json.loads(text)
    description["bench"]["plusargs"] = [f"{run} {ERROR_LIMIT}" for run in description["bench"]["plusargs"]]
    design = copy.parent / "design.json"
    design.write_text(json.dumps(description, indent=2) + "\n")
    return design


def failed_assertions(log_text):
    return re.findall(r"Assertion failed in (?:TOP\.)?[\w.]*\.(\w+)\b", log_text)


def check(entry, source, work, cpus, keep):
    folder = work / entry_name(entry)
    if folder.exists():
        shutil.rmtree(folder)
    copy = folder / "src"
    shutil.copytree(source, copy, ignore=shutil.ignore_patterns("__pycache__"))

    result = {"seen": False, "failed": [], "bench": "-", "status": ""}
    problem = apply_edit(entry, copy)
    if problem:
        result["status"] = problem
        return result
    design = write_design(copy, source)

    build = folder / "build"
    environment = {"BUILD_DIR": str(build), "DESIGN_JSON": str(design), "CPUS": cpus}
    command = [str(ROOT / "tb" / "run.sh"), entry["run"].split()[0].split("=", 1)[1]]
    with open(folder / "run.txt", "w") as output:
        process = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment},
                                 stdout=output, stderr=subprocess.STDOUT)

    log = build / "logs" / log_name(f"{entry['run']} {ERROR_LIMIT}")
    if not log.exists():
        result["status"] = f"no log {log.name}, see {folder / 'run.txt'}"
        return result
    log_text = log.read_text(errors="replace")
    result["failed"] = sorted(set(failed_assertions(log_text)))
    result["seen"] = entry["assertion"] in result["failed"]
    bench_failures = [line for line in log_text.splitlines()
                      if line.startswith("BENCH FAIL: [")]
    result["bench"] = f"{len(bench_failures)} data checks failed" if bench_failures else "no data check failed"
    if process.returncode == 0:
        result["seen"] = False
        result["status"] = "the run passed"
    elif not result["seen"]:
        result["status"] = "failed: " + (", ".join(result["failed"]) or "no assertion")

    # Drop the model objects, keep the logs and the edited copy
    if not keep:
        shutil.rmtree(build / "obj", ignore_errors=True)
    return result


def main():
    parser = argparse.ArgumentParser(description="Check that every gate's stop and load assertions catch a widened "
                                                 "and a narrowed enable")
    parser.add_argument("--source", default="build/lowpower/src", help="low-power source, as made by lowpower-source")
    parser.add_argument("--work", default="build/lp-work/widened", help="folder for the edited copies and builds")
    parser.add_argument("--cpus", default="8", help="cores for the bench runs (CPUS of tb/run.sh)")
    parser.add_argument("--only", nargs="*", default=[], help="gate instances to check, such as u_rz_gate")
    parser.add_argument("--keep", action="store_true", help="keep the Verilator objects of each build")
    args = parser.parse_args()

    source = (ROOT / args.source).resolve()
    work = (ROOT / args.work).resolve()
    if not (source / "design.json").is_file():
        print(f"widened_enables: no design.json in {source}, run make lowpower-source first")
        print("widened enables: FAIL")
        return 1
    work.mkdir(parents=True, exist_ok=True)

    # Widened edits first, each gate in table order
    entries = [entry for kind in ("widened", "narrowed") for entry in EDITS if entry["kind"] == kind]
    entries = [entry for entry in entries
               if not args.only or entry["gate"].split(".")[-1] in args.only or entry["gate"] in args.only]
    if not entries:
        print(f"widened_enables: no gate matches {' '.join(args.only)}")
        print("widened enables: FAIL")
        return 1

    # Run every edit on its own copy
    verdicts = {"widened": [], "narrowed": []}
    lines = []
    start = time.time()
    for number, entry in enumerate(entries, 1):
        print(f"[{number}/{len(entries)}] {entry['gate']} {entry['kind']}: {entry['edit']}, "
              f"running {entry['run']}", flush=True)
        began = time.time()
        result = check(entry, source, work, args.cpus, args.keep)
        verdicts[entry["kind"]].append(result["seen"])
        line = (f"{entry['kind']:8}  {entry['gate']:30}  edit: {entry['edit']}  run: {entry['run']}  "
                f"expected: {entry['assertion']}  seen: {'yes' if result['seen'] else 'no'}")
        if entry["kind"] == "narrowed":
            line += f"  bench: {result['bench']}"
        if result["status"]:
            line += f"  ({result['status']})"
        lines.append(line)
        print(f"  {line}  [{time.time() - began:.0f} s]", flush=True)

    # Summarize
    print()
    for kind in ("widened", "narrowed"):
        for line in lines:
            if line.startswith(kind):
                print(line)
    print(f"checked {len(entries)} edits in {time.time() - start:.0f} s")
    narrowed_ok = all(verdicts["narrowed"])
    widened_ok = all(verdicts["widened"])
    if verdicts["narrowed"]:
        print(f"narrowed enables: {'PASS' if narrowed_ok else 'FAIL'} "
              f"({sum(verdicts['narrowed'])} of {len(verdicts['narrowed'])} tripped their load assertion)")
    print(f"{sum(verdicts['widened'])} of {len(verdicts['widened'])} widened enables tripped their stop assertion")
    print(f"widened enables: {'PASS' if widened_ok and narrowed_ok else 'FAIL'}")
    return 0 if widened_ok and narrowed_ok else 1


if __name__ == "__main__":
    sys.exit(main())
