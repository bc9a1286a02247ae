# Job file for the equivalence check

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--clocks", required=True)
parser.add_argument("--constants", required=True)
parser.add_argument("--budget", required=True)
parser.add_argument("--lib", action="append", required=True)
args = parser.parse_args()

libs = ", ".join(f"'{lib}'" for lib in args.lib)
print(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: {args.clocks}
control_rule: off
constants: {args.constants}
hints: ['in/stages']
budget_wall_s: {args.budget}
threads: 8
report_json: report.json
log_file: eqcheck.log""")
