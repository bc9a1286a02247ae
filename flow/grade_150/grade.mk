# 150 MHz grade: the metal revision's function in a layout of its own at 6.666 ns

GRADE_PERIOD := 6.666
GRADE_SIGNOFF_OUT := build/signoff/alabaster_pcg_150
GRADE_SIGNOFF_RUN = $(call signoff_run,signoff/alabaster_pcg_150.toml,$(GRADE_SIGNOFF_OUT))

.PHONY: grade-source grade-ci grade-signoff grade-own-checks grade-classes

# The metal revision's design description with clk_core at the grade's period and the grade's constraints
grade-source: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(METAL_SRC)/design.json tb/design_at_period.py
	@mkdir -p $(@D)
	python3 tb/design_at_period.py $< $(GRADE_PERIOD) --out $@
	sed -i 's#"constraints/alabaster_pcg_func.sdc"#"constraints/alabaster_pcg_150_func.sdc"#' $@

# What CI runs of the grade: the flow through placement with its timing, sign-off's early run on the placed
# layout, and the floorplan, scan and spare checks
grade-ci: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory GRADE=150 flow-ci early floorplan-check

# The grade's sign-off, then its own checks, which run even when the sign-off fails
grade-signoff: $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory grade-gds || exit 1; \
	status=0; \
	$(GRADE_SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	exit $$status

# The checks of the targets that sign-off does not measure, each one of the project's scripts on the grade's
# files. The floorplan check sizes the core by the base's synthesis, whose outline the grade keeps.
GRADE_OWN_CHECKS = "python3 checks/floorplan_targets.py $(GRADE_DIR)/3_place.def --synth-json $(BASE_SYNTH_STATS) \
        --stitch-json $(GRADE_DIR)/3_2_stitch.json --swap-json $(GRADE_DIR)/2_2_scan.json" \
    "python3 checks/utilization.py --run grade150 $(GRADE_DIR)/6_final.def" \
    "python3 checks/spares.py --list $(GRADE_DIR)/6_final.spares.txt $(GRADE_DIR)/6_final.def" \
    "python3 checks/scan_shift.py $(GRADE_DIR)/6_final.v --scan-json $(GRADE_DIR)/3_2_stitch.json" \
    "tools/xcheck.sh --netlist $(GRADE_DIR)/6_final.v --period $(GRADE_PERIOD)" \
    "env CLOCK_TREE_DEF=$(GRADE_DIR)/6_final.def CLOCK_TREE_SDC=constraints/alabaster_pcg_150_func.sdc CLOCK_TREE_SPEF_SLOW=$(GRADE_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef CLOCK_TREE_SPEF_FAST=$(GRADE_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef openroad -no_init -exit checks/clock_tree.tcl" \
    "$(MAKE) --no-print-directory GRADE=150 equivalence"

grade-own-checks: $(GRADE_DESIGN)
	+@$(call run_checks,grade own checks,$(GRADE_OWN_CHECKS))

# Setup endpoints of a routed layout within CLASS_SLACK of failing at the grade's period, classed by start
# unit, end unit and cause, on sign-off's extraction at the slow corner
CLASS_DEF ?= $(GRADE_DIR)/6_final.def
CLASS_SPEF ?= $(GRADE_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CLASS_SLACK ?= 0.5
CLASS_REPORT ?= $(GRADE_DIR)/path_classes.tsv

grade-classes:
	$(call logged,CLASS_DEF=$(CLASS_DEF) CLASS_SPEF=$(CLASS_SPEF) CLASS_SLACK=$(CLASS_SLACK) CLASS_REPORT=$(CLASS_REPORT) \
	    LAYOUT_SETTINGS=flow/grade_150/settings.tcl FUNC_SDC=constraints/alabaster_pcg_150_func.sdc \
	    $(call run_pnr,flow/grade_150/path_classes.tcl),$(CLASS_REPORT:.tsv=.log))
	@cat $(CLASS_REPORT)

# A flow target of the grade, such as make grade-place or grade-gds, after the base floorplan whose outline,
# rows, pins, SRAM places and power grid it starts from
grade-%: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory GRADE=150 $*

# Worst endpoints of a routed layout on sign-off's extraction, and as the flow reads them: the base flow's
# placement estimate and final extraction, and the grade's
RC_DEF ?= $(GRADE_DIR)/6_final.def
RC_SPEF ?= $(GRADE_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
RC_WORK ?= $(GRADE_DIR)/rc_correlation
rc_paths = LAYOUT_SETTINGS=flow/grade_150/settings.tcl FLOW_DIR=$(GRADE_DIR) FUNC_SDC=constraints/alabaster_pcg_150_func.sdc \
    RC_DEF=$(RC_DEF) $(1) $(call run_pnr,flow/grade_150/rc_paths.tcl) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

.PHONY: grade-rc-correlation
grade-rc-correlation: $(GRADE_DESIGN)
	@mkdir -p $(RC_WORK)
	$(MAKE) --no-print-directory GRADE=150 $(GRADE_DIR)/rcx_slow.rules
	$(call rc_paths,RC_MODE=signoff RC_SPEF=$(RC_SPEF) RC_COUNT=500 RC_SLACKS=$(RC_WORK)/signoff.tsv,$(RC_WORK)/signoff)
	$(call rc_paths,RC_MODE=estimate RC_SOURCE=$(PLATFORM_DIR)/setRC.tcl RC_ENDPOINTS=$(RC_WORK)/signoff.tsv \
	    RC_SLACKS=$(RC_WORK)/base_estimate.tsv,$(RC_WORK)/base_estimate)
	$(call rc_paths,RC_MODE=extract RC_SOURCE=$(PLATFORM_DIR)/setRC.tcl RC_RULES=$(RCX_RULES) RC_ENDPOINTS=$(RC_WORK)/signoff.tsv \
	    RC_SLACKS=$(RC_WORK)/base_extract.tsv,$(RC_WORK)/base_extract)
	$(call rc_paths,RC_MODE=estimate RC_SOURCE=flow/grade_150/layer_rc.tcl RC_ENDPOINTS=$(RC_WORK)/signoff.tsv \
	    RC_SLACKS=$(RC_WORK)/grade_estimate.tsv,$(RC_WORK)/grade_estimate)
	$(call rc_paths,RC_MODE=extract RC_SOURCE=flow/grade_150/layer_rc.tcl RC_ENDPOINTS=$(RC_WORK)/signoff.tsv \
	    RC_SLACKS=$(RC_WORK)/grade_extract.tsv,$(RC_WORK)/grade_extract)
	python3 flow/grade_150/rc_correlation.py $(RC_WORK)/signoff.tsv base_placement_estimate=$(RC_WORK)/base_estimate.tsv \
	    base_final_extraction=$(RC_WORK)/base_extract.tsv grade_placement_estimate=$(RC_WORK)/grade_estimate.tsv \
	    grade_final_extraction=$(RC_WORK)/grade_extract.tsv | tee $(RC_WORK)/correlation.txt
