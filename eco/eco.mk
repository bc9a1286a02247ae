# ECO revision: the output stream's pins in the northern third of the east edge, on the metal revision

ECO_DIR := build/eco
ECO_SIGNOFF_OUT := build/signoff/alabaster_pcg_eco
ECO_SIGNOFF_RUN = $(call signoff_run,signoff/alabaster_pcg_eco.toml,$(ECO_SIGNOFF_OUT))

.PHONY: eco eco-gds eco-signoff eco-own-checks eco-equivalence

eco: $(ECO_DIR)/6_final.def
eco-gds: $(ECO_DIR)/6_final.gds
eco-equivalence: $(ECO_DIR)/equivalence.pass

# Copy of the metal revision's final views, which the ECO reads and never writes. Its synthesis netlist and
# stages are the metal revision's, the stages as hints for the equivalence checker.
ECO_START := $(METAL_DIR)

$(ECO_DIR)/base.stamp: $(ECO_START)/6_final.def $(ECO_START)/1_synth.v $(ECO_START)/6_final.spares.txt FORCE
	$(call stamp)

$(ECO_DIR)/base/6_final.odb: $(ECO_DIR)/base.stamp
	rm -rf $(ECO_DIR)/base
	mkdir -p $(ECO_DIR)/base
	cp $(ECO_START)/6_final.odb $(ECO_START)/6_final.def $(ECO_START)/6_final.v $(ECO_START)/1_synth.v \
	    $(ECO_START)/6_final.spares.txt $(ECO_DIR)/base/
	cp -r $(ECO_START)/stages $(ECO_DIR)/base/stages

# Pins and port buffers moved, repair, incremental routing, fill and the final views
$(ECO_DIR)/6_final.stamp: $(ECO_DIR)/base/6_final.odb eco/eco.tcl eco/eco_procs.tcl $(LAYOUT_COMMON) $(SDC_FILES) \
    $(LEFS) $(SLOW_LIBS) $(FAST_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(ECO_DIR)/6_final.def: $(ECO_DIR)/6_final.stamp
	$(call logged,ECO_DIR=$(ECO_DIR) $(call run_pnr,eco/eco.tcl),$(ECO_DIR)/6_final.log)
	@tail -8 $(ECO_DIR)/6_eco_final.rpt
	@cat $(ECO_DIR)/6_final.summary

# GDS from the ECO's final DEF, as for the base revision
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def flow/gds.py $(LEFS) $(CELL_GDS)
	$(call logged,$(PYTHON_EXE) flow/gds.py --def $< --top $(DESIGN_TOP) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --map $(PLATFORM_DIR)/sg13g2.map $(foreach lef,$(LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    --allow-empty '$(EMPTY_CELLS)' --out $@,$(ECO_DIR)/6_final.gds.log)
	@tail -1 $(ECO_DIR)/6_final.gds.log

# Equivalence of the ECO netlist with the frozen RTL, with the base synthesis's stages as hints
ECO_EQUIV_DIR = $(realpath $(ECO_DIR))/equivalence

$(ECO_DIR)/equivalence.stamp: $(ECO_DIR)/6_final.def $(METAL_RTL_FILES) tools/tools.mk tools/equiv_job.py tools/remove_ports.py FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(ECO_DIR)/equivalence.pass: $(ECO_DIR)/equivalence.stamp
	rm -f $@
	$(call run_equiv,$(ECO_EQUIV_DIR),$(ECO_DIR)/6_final.v,$(ECO_DIR)/base/stages,$(METAL_RTL_FILES))
	cp $(ECO_EQUIV_DIR)/$(EQUIV_LOG) $@

# The ECO's sign-off, then its own checks, which run even when the sign-off fails
eco-signoff: eco-gds $(METAL_SRC)/design.json
	@status=0; \
	$(ECO_SIGNOFF_RUN) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

# Frozen parts and step latency against the metal revision, then the checks that apply to a routed layout
ECO_OWN_CHECKS = "python3 checks/eco_frozen.py --self-test" \
    "python3 checks/eco_frozen.py --base $(ECO_START)/6_final.def --eco $(ECO_DIR)/6_final.def" \
    "python3 checks/eco_latency.py --base $(ECO_START)/6_final.v --eco $(ECO_DIR)/6_final.v" \
    "python3 checks/utilization.py --run eco $(ECO_DIR)/6_final.def" \
    "python3 checks/spares.py --list $(ECO_DIR)/6_final.spares.txt $(ECO_DIR)/6_final.def" \
    "python3 checks/scan_shift.py $(ECO_DIR)/6_final.v --scan-json $(ECO_START)/3_2_stitch.json" \
    "tools/xcheck.sh --netlist $(ECO_DIR)/6_final.v" \
    "env CLOCK_TREE_DEF=$(ECO_DIR)/6_final.def CLOCK_TREE_SPEF_SLOW=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef CLOCK_TREE_SPEF_FAST=$(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef openroad -no_init -exit checks/clock_tree.tcl"

eco-own-checks:
	@$(call run_checks,ECO own checks,$(ECO_OWN_CHECKS))
