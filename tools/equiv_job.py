# Job file for the equivalence check

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--clocks", required=True)
parser.add_argument("--constants", required=True)
parser.add_argument("--budget", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--findings", required=True)
parser.add_argument("--threads", type=int, default=8)
args = parser.parse_args()

# Where the reference holds x (reads past an end, undriven nets, full or parallel cases), the netlist
# may take any value there
with open(args.findings) as findings:
    kinds = {line.split()[0] for line in findings if line.strip()}
golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

libs = ", ".join(f"'{lib}'" for lib in args.lib)
print(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: {args.clocks}
control_rule: off
constants: {args.constants}
hints: ['in/stages']
budget_wall_s: {args.budget}
threads: {args.threads}
report_json: report.json
log_file: eqcheck.log""")
