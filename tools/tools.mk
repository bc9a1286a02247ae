# Tool commands of the flow

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# Synthesis: the script reads its inputs from the environment
run_synth = tools/run_synth.sh

# Layout: one Tcl script a run, exiting at its end
run_pnr = laypnr -exit $(1)

# Equivalence: reference from the RTL without the scan outputs, the netlist copy without them too,
# then the job, run in the folder's real path with the inputs one folder below. Arguments: folder, netlist,
# synthesis stages as hints, and RTL files where they are not the design's own.
EQUIV_REMOVED_PORTS := scan_out
EQUIV_CONSTANTS := {scan_en: 0}
EQUIV_CLOCKS := ['clk_core', 'hclk']
EQUIV_BUDGET_S := 3600
EQUIV_LOG := eqcheck.out

define run_equiv
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach dir,$(RTL_INCLUDES),-I $(dir)) \
    $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) --findings $(1)/in/ref.findings \
    -o $(1)/in/ref.v $(or $(4),$(RTL_FILES)) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
python3 tools/remove_ports.py $(2) $(1)/in/net.v $(EQUIV_REMOVED_PORTS)
cp -r $(3) $(1)/in/stages
python3 tools/equiv_job.py --top $(DESIGN_TOP) --clocks "$(EQUIV_CLOCKS)" --constants "$(EQUIV_CONSTANTS)" \
    --budget $(EQUIV_BUDGET_S) --threads $(THREADS) --findings $(1)/in/ref.findings $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
    > $(1)/job.yaml
cd $(1) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -5 $(1)/eqcheck.out; \
    echo "equivalence exit $$status"; test $$status -eq 0
endef

# Excerpts of the tools' logs, kept in the repository
write_log_excerpts = tools/log_excerpts.sh $(1) > tools/log_excerpts.txt
