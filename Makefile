# Alabaster-PCG implementation flow

include tools/tools.mk

# Speed grade: empty builds the base design in build/flow, and 150 the 150 MHz grade in a folder of its own,
# from the metal revision's patched sources, with the grade's floorplan script, settings and functional
# constraints read after the shared ones. make grade-source writes the grade's design description first.
GRADE ?=
GRADE_DIR := build/grade150
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_SDC_FILES := $(wildcard constraints/alabaster_pcg_150_*.sdc)
GRADE_SCRIPTS := flow/grade_150/settings.tcl flow/grade_150/layer_rc.tcl
# Lane count: empty builds the three-lane designs, and 4 the four-lane derivative in a folder of its own, from
# a patched copy of its own with LANES = 4, with its floorplan script and settings read after the shared ones.
# make lanes4-source writes its design description first.
LANES ?=
LANES4_DIR := build/lanes4
LANES4_DESIGN := $(LANES4_DIR)/design.json
LANES4_SCRIPTS := flow/lanes4/settings.tcl flow/grade_150/layer_rc.tcl flow/pins.tcl
# The floorplan check reads the derivative's settings after the shared ones, takes the lane count from its
# design and judges the lane channel that its floorplan derived
LANES4_FLOORPLAN_CHECK_ARGS := --settings flow/settings.tcl --settings flow/lanes4/settings.tcl \
    --design $(LANES4_DESIGN) --floorplan-report $(LANES4_DIR)/2_1_floorplan.rpt
# Power: empty builds the released designs, and low the low-power revision in a folder of its own, from a copy
# of its own with the metal revision's patch and then the clock-gating patch, on the base's outline, pins and
# SRAM places, with its floorplan script and settings read after the shared ones and its leaf drivers sized
# after the clock tree. make lowpower-source writes its design description first.
METAL ?=
METAL_DESIGN := build/metal/src/design.json
POWER ?=
LOWPOWER_DIR := build/lowpower
LOWPOWER_DESIGN := $(LOWPOWER_DIR)/design.json
LOWPOWER_SCRIPTS := flow/low_power/settings.tcl flow/grade_150/layer_rc.tcl
ifneq ($(METAL),)
ifneq ($(GRADE)$(LANES)$(POWER),)
$(error METAL selects a design of its own, so GRADE, LANES and POWER must be empty)
endif
DESIGN_JSON := $(METAL_DESIGN)
FLOW_DIR := build/metal
ifeq ($(wildcard $(METAL_DESIGN)),)
$(error $(METAL_DESIGN) is missing, and make metal-source writes it)
endif
else ifneq ($(POWER),)
ifneq ($(GRADE)$(LANES),)
$(error POWER selects a design of its own, so GRADE and LANES must be empty)
endif
ifneq ($(POWER),low)
$(error POWER is empty or low, not $(POWER))
endif
DESIGN_JSON := $(LOWPOWER_DESIGN)
FLOW_DIR := $(LOWPOWER_DIR)
ifeq ($(wildcard $(LOWPOWER_DESIGN)),)
$(error $(LOWPOWER_DESIGN) is missing, and make lowpower-source writes it)
endif
else ifneq ($(LANES),)
ifneq ($(GRADE),)
$(error GRADE and LANES select two designs)
endif
ifneq ($(LANES),4)
$(error LANES is empty or 4, not $(LANES))
endif
DESIGN_JSON := $(LANES4_DESIGN)
FLOW_DIR := $(LANES4_DIR)
ifeq ($(wildcard $(LANES4_DESIGN)),)
$(error $(LANES4_DESIGN) is missing, and make lanes4-source writes it)
endif
else ifeq ($(GRADE),)
DESIGN_JSON ?= design.json
FLOW_DIR := build/flow
else ifeq ($(GRADE),150)
DESIGN_JSON := $(GRADE_DESIGN)
FLOW_DIR := $(GRADE_DIR)
ifeq ($(wildcard $(GRADE_DESIGN)),)
$(error $(GRADE_DESIGN) is missing, and make grade-source writes it)
endif
else
$(error GRADE is empty or 150, not $(GRADE))
endif
THREADS := 8

design = $(shell python3 flow/design.py $(DESIGN_JSON) $(1))
DESIGN_TOP := $(call design,top)
RTL_FILES := $(call design,files)
RTL_INCLUDES := $(shell python3 flow/design.py $(DESIGN_JSON) inc 2>/dev/null)
ifeq ($(DESIGN_TOP),)
$(error no design in $(DESIGN_JSON))
endif

# Kit views
PDK_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(PDK_REF)/sg13g2_sram/lef/$(master).lef)
STDCELL_LIB := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(PDK_REF)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
SLOW_LIBS := $(STDCELL_LIB) $(SRAM_LIBS)
FAST_LIBS := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach master,$(SRAM_MASTERS),$(PDK_REF)/sg13g2_sram/lib/$(master)_fast_1p32V_m55C.lib)
LEFS := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS := $(PDK_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(PDK_REF)/sg13g2_sram/gds/$(master).gds)
# The SRAMs' bit-cell kit holds cells that are drawn empty
EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Constraints and layout scripts
SHIFT_SDC := constraints/alabaster_pcg_shift.sdc
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl
# The base's synthesis, which sized the outline that the grade keeps
BASE_SYNTH_STATS := build/flow/1_synth.stats.json
ifeq ($(GRADE),150)
SIGNOFF_CONFIG := signoff/alabaster_pcg_150.toml
FUNC_SDC := constraints/alabaster_pcg_150_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
LAYOUT_COMMON += $(GRADE_SCRIPTS)
FLOORPLAN_SCRIPT := flow/grade_150/floorplan.tcl
FLOORPLAN_START := build/flow/2_1_floorplan.def
export LAYOUT_SETTINGS := flow/grade_150/settings.tcl
export FLOORPLAN_START
# The grade's estimates and extraction read the platform's rules with sign-off's slow-corner capacitance
GRADE_RULES := $(FLOW_DIR)/rcx_slow.rules
LAYOUT_COMMON += $(GRADE_RULES)
# The grade's clock tree, as released in 1.3, was built on the shared settings
TREE_ENV := env -u LAYOUT_SETTINGS
# End each scan chain on a flop that no unknown value reaches within three register stages after reset, since
# the first grade layout ended chain 1 on a flop that loads an unreset comparison every cycle
SCAN_STITCH_ARGS := --held-ends 3
else ifeq ($(LANES),4)
SIGNOFF_CONFIG := signoff/alabaster_pcg_lanes4.toml
FUNC_SDC := constraints/alabaster_pcg_func.sdc
SDC_FILES := $(filter-out $(GRADE_SDC_FILES),$(wildcard constraints/*.sdc))
LAYOUT_COMMON += $(LANES4_SCRIPTS)
FLOORPLAN_SCRIPT := flow/lanes4/floorplan.tcl
FLOORPLAN_START :=
export LAYOUT_SETTINGS := flow/lanes4/settings.tcl
# The derivative's estimates and extraction read the platform's rules with sign-off's slow-corner capacitance,
# as calibrated for the grade
LANES4_RULES := $(FLOW_DIR)/rcx_slow.rules
LAYOUT_COMMON += $(LANES4_RULES)
SCAN_STITCH_ARGS := --held-ends 3
else ifeq ($(POWER),low)
SIGNOFF_CONFIG := signoff/alabaster_pcg_lp.toml
FUNC_SDC := constraints/alabaster_pcg_func.sdc
SDC_FILES := $(filter-out $(GRADE_SDC_FILES),$(wildcard constraints/*.sdc))
LAYOUT_COMMON += $(LOWPOWER_SCRIPTS)
FLOORPLAN_SCRIPT := flow/low_power/floorplan.tcl
FLOORPLAN_START := build/flow/2_1_floorplan.def
export LAYOUT_SETTINGS := flow/low_power/settings.tcl
export FLOORPLAN_START
# The revision's estimates and extraction read the platform's rules with sign-off's slow-corner capacitance,
# as calibrated for the grade
LOWPOWER_RULES := $(FLOW_DIR)/rcx_slow.rules
LAYOUT_COMMON += $(LOWPOWER_RULES)
SCAN_STITCH_ARGS := --held-ends 3
# The tree is built by the shared stage, and its leaf drivers are then sized to their loads
LEAF_SIZING_SCRIPT := flow/low_power/leaf_sizing.tcl
else
SIGNOFF_CONFIG := $(if $(METAL),signoff/alabaster_pcg_metal.toml,signoff/alabaster_pcg.toml)
FUNC_SDC := constraints/alabaster_pcg_func.sdc
SDC_FILES := $(filter-out $(GRADE_SDC_FILES),$(wildcard constraints/*.sdc))
FLOORPLAN_SCRIPT := flow/floorplan.tcl
FLOORPLAN_START :=
# End each chain on a flop that no unknown value reaches within three register stages after reset, as the
# grade does, since the metal revision's first layout ended chain 5 on a flop that is unknown after reset
SCAN_STITCH_ARGS := --held-ends 3
endif
# The base's legalization after the spare cover moved store B's read registers 17 um, one of them to 205 um
# from its group (run 068), so the base's cover keeps 20 um of the reach in hand where the revisions keep the
# shared 10 um. A revision built from the base's make must not inherit the base's figure.
ifeq ($(METAL)$(GRADE)$(LANES)$(POWER),)
export SPARE_COVER_MARGIN := 20.0
else
SPARE_COVER_MARGIN :=
unexport SPARE_COVER_MARGIN
endif
# Sign-off's extraction of the slow corner, against the platform's rules
CALIBRATED_CAPACITANCE := 1.12
SCAN := openroad -python -exit flow/scan.py $(foreach lef,$(LEFS),--lef $(lef))

export DESIGN_TOP FLOW_DIR THREADS
export STDCELL_LIB TECH_LEF STDCELL_LEF RTL_FILES RTL_INCLUDES
export SYNTH_DIR := $(FLOW_DIR)
export MACRO_LIBS := $(SRAM_LIBS)
export MACRO_LEFS := $(SRAM_LEFS)
export SYNTH_SDC := $(FUNC_SDC)
export FLOW_SDC := $(FUNC_SDC)
export FUNC_SDC SHIFT_SDC

# Extraction rules of the grade, the derivative and the low-power revision, from the platform's
ifneq ($(GRADE)$(LANES)$(POWER),)
$(FLOW_DIR)/rcx_slow.rules: flow/grade_150/scale_rules.py $(RCX_RULES)
	@mkdir -p $(@D)
	python3 flow/grade_150/scale_rules.py $(RCX_RULES) --capacitance $(CALIBRATED_CAPACITANCE) --out $@
endif

# A stamp holds the digests of its inputs, and its date moves only when their content does
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.stamp=) changed"; fi
endef

# Run a step with its log, and show the log's end when it fails
logged = $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

.PHONY: synth floorplan place timing flow-ci equivalence early log-excerpts clean-flow FORCE
.PHONY: cts route final gds layout-image congestion-image timing-eco-budgets reset-timing
.PHONY: ci model-test cases bench bench-ci floorplan-check placed-digest placed-digest-record
.PHONY: signoff base-signoff own-checks handoff

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_2_scan.def
place: $(FLOW_DIR)/3_place.def
timing: $(FLOW_DIR)/3_timing_func.rpt $(FLOW_DIR)/3_timing_shift.rpt
flow-ci: place timing
	@cat $(FLOW_DIR)/1_synth.stats.json $(FLOW_DIR)/2_1_floorplan.rpt
	@head -3 $(FLOW_DIR)/3_timing_func.rpt $(FLOW_DIR)/3_timing_shift.rpt
cts: $(FLOW_DIR)/4_cts.def
route: $(FLOW_DIR)/5_2_route.def
final: $(FLOW_DIR)/6_final.def
gds: $(FLOW_DIR)/6_final.gds
equivalence: $(FLOW_DIR)/4_equivalence.pass

# Sign-off's constraint checks on the placed layout
early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# Synthesis
$(FLOW_DIR)/1_synth.stamp: $(RTL_FILES) tools/synth.tcl tools/run_synth.sh $(SDC_FILES) $(LEFS) $(SLOW_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DESIGN_TOP) $(THREADS))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	rm -rf $(FLOW_DIR)/stages
	$(call logged,$(run_synth),$(FLOW_DIR)/1_synth.log)
	python3 flow/cell_stats.py $@ $(foreach lef,$(STDCELL_LEF) $(SRAM_LEFS),--lef $(lef)) \
	    $(foreach master,$(SRAM_MASTERS),--macro $(master)) > $(FLOW_DIR)/1_synth.stats.json
	@cat $(FLOW_DIR)/1_synth.stats.json

# Floorplan, pins and power grid
$(FLOW_DIR)/2_1_floorplan.stamp: $(FLOW_DIR)/1_synth.v $(FLOORPLAN_SCRIPT) $(LAYOUT_COMMON) $(SDC_FILES) $(LEFS) $(SLOW_LIBS) $(FLOORPLAN_START) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(FLOW_DIR)/2_1_floorplan.def: $(FLOW_DIR)/2_1_floorplan.stamp
	$(call logged,$(call run_pnr,$(FLOORPLAN_SCRIPT)),$(FLOW_DIR)/2_1_floorplan.log)
	@cat $(FLOW_DIR)/2_1_floorplan.rpt

# Scan flop swap
$(FLOW_DIR)/2_2_scan.stamp: $(FLOW_DIR)/2_1_floorplan.def flow/scan.py $(LEFS) FORCE
	$(call stamp)

$(FLOW_DIR)/2_2_scan.def: $(FLOW_DIR)/2_2_scan.stamp
	$(call logged,$(SCAN) swap --def-in $(FLOW_DIR)/2_1_floorplan.def --def-out $@ --report $(FLOW_DIR)/2_2_scan.json,$(FLOW_DIR)/2_2_scan.log)
	@grep '^scan:' $(FLOW_DIR)/2_2_scan.log

# Global placement
$(FLOW_DIR)/3_1_global.stamp: $(FLOW_DIR)/2_2_scan.def flow/global_place.tcl $(LAYOUT_COMMON) $(SDC_FILES) $(LEFS) $(SLOW_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(FLOW_DIR)/3_1_global.def: $(FLOW_DIR)/3_1_global.stamp
	$(call logged,$(call run_pnr,flow/global_place.tcl),$(FLOW_DIR)/3_1_global.log)

# Spare cell groups over the placed flops
$(FLOW_DIR)/3_1_spares.stamp: $(FLOW_DIR)/3_1_global.def flow/spares.tcl $(LAYOUT_COMMON) $(LEFS) $(SLOW_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS)$(if $(SPARE_COVER_MARGIN), margin $(SPARE_COVER_MARGIN)))

$(FLOW_DIR)/3_1_spares.def: $(FLOW_DIR)/3_1_spares.stamp
	$(call logged,$(call run_pnr,flow/spares.tcl),$(FLOW_DIR)/3_1_spares.log)
	@grep '^spares:' $(FLOW_DIR)/3_1_spares.log

# Scan stitching by location
$(FLOW_DIR)/3_2_stitch.stamp: $(FLOW_DIR)/3_1_spares.def flow/scan.py $(LEFS) FORCE
	$(call stamp,$(SCAN_STITCH_ARGS))

$(FLOW_DIR)/3_2_stitch.def: $(FLOW_DIR)/3_2_stitch.stamp
	$(call logged,$(SCAN) stitch $(SCAN_STITCH_ARGS) --def-in $(FLOW_DIR)/3_1_spares.def --def-out $@ --report $(FLOW_DIR)/3_2_stitch.json,$(FLOW_DIR)/3_2_stitch.log)
	@grep '^scan:' $(FLOW_DIR)/3_2_stitch.log

# Port buffers, scan_en tree, repair and legalization
$(FLOW_DIR)/3_3_resize.stamp: $(FLOW_DIR)/3_2_stitch.def flow/resize.tcl $(LAYOUT_COMMON) $(SDC_FILES) $(LEFS) $(SLOW_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/3_3_resize.stamp
	$(call logged,$(call run_pnr,flow/resize.tcl),$(FLOW_DIR)/3_3_resize.log)
	python3 flow/cell_stats.py $(FLOW_DIR)/3_place.v $(foreach lef,$(STDCELL_LEF) $(SRAM_LEFS),--lef $(lef)) \
	    $(foreach master,$(SRAM_MASTERS),--macro $(master)) > $(FLOW_DIR)/3_place.stats.json

# Placement-level timing in each mode
$(FLOW_DIR)/3_timing.stamp: $(FLOW_DIR)/3_place.def flow/timing.tcl $(LAYOUT_COMMON) $(SDC_FILES) $(LEFS) $(SLOW_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(FLOW_DIR)/3_timing_%.rpt: $(FLOW_DIR)/3_timing.stamp
	$(call logged,TIMING_MODE=$* TIMING_SDC=$(if $(filter func,$*),$(FUNC_SDC),$(SHIFT_SDC)) $(call run_pnr,flow/timing.tcl),$(FLOW_DIR)/3_timing_$*.log)

# Clock trees, the SRAMs' early branches and trees for small clocks
$(FLOW_DIR)/4_1_tree.stamp: $(FLOW_DIR)/3_place.def flow/cts.tcl $(LEAF_SIZING_SCRIPT) $(LAYOUT_COMMON) $(SDC_FILES) $(LEFS) $(SLOW_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(FLOW_DIR)/4_1_tree.odb: $(FLOW_DIR)/4_1_tree.stamp
	$(call logged,$(TREE_ENV) $(call run_pnr,flow/cts.tcl),$(FLOW_DIR)/4_1_tree.log)
	@grep -e '^clock tree:' -e 'CTS-0901' $(FLOW_DIR)/4_1_tree.log
ifneq ($(LEAF_SIZING_SCRIPT),)
	mv $@ $(FLOW_DIR)/4_1_built.odb
	$(call logged,$(call run_pnr,$(LEAF_SIZING_SCRIPT)),$(FLOW_DIR)/4_1_leaves.log)
	@grep '^leaf sizing:' $(FLOW_DIR)/4_1_leaves.log
endif

# Setup and hold repair behind the trees, both modes at both corners
$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/4_1_tree.odb flow/cts_repair.tcl $(LAYOUT_COMMON) $(SDC_FILES) $(LEFS) $(SLOW_LIBS) $(FAST_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/4_cts.stamp
	$(call logged,$(call run_pnr,flow/cts_repair.tcl),$(FLOW_DIR)/4_cts.log)
	@head -4 $(FLOW_DIR)/4_cts.rpt
	@cat $(FLOW_DIR)/4_cts.clock.rpt

# Global routing with repair on its routes
$(FLOW_DIR)/5_1_global.stamp: $(FLOW_DIR)/4_cts.def flow/global_route.tcl $(LAYOUT_COMMON) $(SDC_FILES) $(LEFS) $(SLOW_LIBS) $(FAST_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(FLOW_DIR)/5_1_global.def: $(FLOW_DIR)/5_1_global.stamp
	$(call logged,$(call run_pnr,flow/global_route.tcl),$(FLOW_DIR)/5_1_global.log)
	@grep '^Total  ' $(FLOW_DIR)/5_1_global.log | tail -1 | awk '{print "global route: overflow " $$NF " tracks"}'
	@head -4 $(FLOW_DIR)/5_1_global.rpt

# Fill and detailed routing
$(FLOW_DIR)/5_2_route.stamp: $(FLOW_DIR)/5_1_global.def flow/detail_route.tcl $(LAYOUT_COMMON) $(SDC_FILES) $(LEFS) $(SLOW_LIBS) $(FAST_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(FLOW_DIR)/5_2_route.def: $(FLOW_DIR)/5_2_route.stamp
	$(call logged,$(call run_pnr,flow/detail_route.tcl),$(FLOW_DIR)/5_2_route.log)

# Extraction, routed repair and the final views
$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/5_2_route.def flow/final.tcl $(LAYOUT_COMMON) $(SDC_FILES) $(LEFS) $(SLOW_LIBS) $(FAST_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.stamp
	$(call logged,$(call run_pnr,flow/final.tcl),$(FLOW_DIR)/6_final.log)
	@head -4 $(FLOW_DIR)/6_final.rpt
	@cat $(FLOW_DIR)/6_final.clock.rpt $(FLOW_DIR)/6_final.summary

# GDS from the final DEF and the kit's cell and SRAM layouts
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/gds.py $(LEFS) $(CELL_GDS)
	$(call logged,$(PYTHON_EXE) flow/gds.py --def $< --top $(DESIGN_TOP) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --map $(PLATFORM_DIR)/sg13g2.map $(foreach lef,$(LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    --allow-empty '$(EMPTY_CELLS)' --out $@,$(FLOW_DIR)/6_final.gds.log)
	@tail -1 $(FLOW_DIR)/6_final.gds.log

# Routed timing against the ECO revision's stream budgets
timing-eco-budgets: $(FLOW_DIR)/6_final.def flow/port_timing.tcl $(SDC_FILES)
	$(call logged,STREAM_BUDGET=eco $(call run_pnr,flow/port_timing.tcl),$(FLOW_DIR)/6_timing_eco.log)
	@head -4 $(FLOW_DIR)/6_timing_eco.rpt
	@grep ' ports ' $(FLOW_DIR)/6_timing_eco.rpt

# Recovery and removal of the bus reset's release at the AHB slave, each corner in a run of its own, on the final
# layout or on RESET_TIMING_DEF
RESET_TIMING_DEF ?= $(FLOW_DIR)/6_final.def

reset-timing: $(RESET_TIMING_DEF) flow/reset_timing.tcl $(SDC_FILES)
	@mkdir -p $(FLOW_DIR)
	@status=0; for corner in slow fast; do \
	  log=$(FLOW_DIR)/6_reset_timing_$$corner.log; \
	  RESET_TIMING_CORNER=$$corner RESET_TIMING_DEF=$(RESET_TIMING_DEF) $(call run_pnr,flow/reset_timing.tcl) > $$log 2>&1 || status=1; \
	  grep '^reset timing:' $$log || tail -5 $$log; \
	done; exit $$status

# Pictures of the routed block for the documents, and of the congestion at global route for the run records
VARIANT := $(if $(METAL),metal,$(if $(POWER),lowpower,$(if $(LANES),lanes4,$(if $(GRADE),grade150,base))))
LAYOUT_IMAGE ?= $(if $(filter metal,$(VARIANT)),doc/layout.png,doc/layout_$(VARIANT).png)
CONGESTION_IMAGE ?= $(FLOW_DIR)/5_1_congestion.png
picture = QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

layout-image: $(FLOW_DIR)/6_final.def flow/image.tcl flow/png_note.py
	$(call picture,flow/image.tcl,$(FLOW_DIR)/6_final.image.log)
	cp $(FLOW_DIR)/6_final.png $(LAYOUT_IMAGE)
	python3 flow/png_note.py $(LAYOUT_IMAGE) "Generated by make layout-image (flow/image.tcl) from $(FLOW_DIR)/6_final.def"

congestion-image: $(FLOW_DIR)/5_1_global.def flow/congestion_image.tcl flow/png_note.py
	$(call picture,flow/congestion_image.tcl,$(FLOW_DIR)/5_1_congestion.image.log)
	if [ $(CONGESTION_IMAGE) != $(FLOW_DIR)/5_1_congestion.png ]; then cp $(FLOW_DIR)/5_1_congestion.png $(CONGESTION_IMAGE); fi
	python3 flow/png_note.py $(CONGESTION_IMAGE) \
	    "Generated by make congestion-image (flow/congestion_image.tcl) from $(FLOW_DIR)/5_1_global.def"

# Equivalence of the stitched netlist with the RTL
EQUIV_DIR = $(realpath $(FLOW_DIR))/equivalence

$(FLOW_DIR)/4_equivalence.stamp: $(FLOW_DIR)/3_place.def $(RTL_FILES) tools/tools.mk tools/equiv_job.py tools/remove_ports.py FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(FLOW_DIR)/4_equivalence.pass: $(FLOW_DIR)/4_equivalence.stamp
	rm -f $@
	$(call run_equiv,$(EQUIV_DIR),$(FLOW_DIR)/3_place.v,$(FLOW_DIR)/stages)
	cp $(EQUIV_DIR)/$(EQUIV_LOG) $@

log-excerpts: $(FLOW_DIR)/4_equivalence.pass
	$(call write_log_excerpts,$(FLOW_DIR))

clean-flow:
	rm -rf $(FLOW_DIR)/[0-9]_* $(FLOW_DIR)/stages $(FLOW_DIR)/equivalence

# Reference model, its own checks and the generated cases
model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

# Testbench runs in the simulator of the sign-off command
bench:
	tb/run.sh

# Lock, design, bench, coverage and mutants, as CI runs them
bench-ci:
	signoff run signoff/alabaster_pcg.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

# Floorplan, scan and spare cell targets of the placed design. The base, the grade and the low-power revision
# size the core by the base's synthesis; the derivative by its own settings, design and derived lane channel.
ifeq ($(LANES),4)
FLOORPLAN_CHECK_ARGS := $(LANES4_FLOORPLAN_CHECK_ARGS)
else
FLOORPLAN_CHECK_ARGS := --synth-json $(BASE_SYNTH_STATS)
endif

floorplan-check: $(FLOW_DIR)/3_place.def
	python3 checks/floorplan_targets.py --self-test
	python3 checks/floorplan_targets.py $(FLOW_DIR)/3_place.def $(FLOORPLAN_CHECK_ARGS) \
	    --stitch-json $(FLOW_DIR)/3_2_stitch.json --swap-json $(FLOW_DIR)/2_2_scan.json
	python3 checks/spares.py --self-test
	python3 checks/spares.py --list $(FLOW_DIR)/3_place.spares.txt $(FLOW_DIR)/3_place.def

# The base flow's placed layout against its committed digest, so that a change to the shared flow scripts,
# settings or constraints shows in CI and not only in make signoff
PLACED_DIGEST := flow/3_place.digest

placed-digest: $(FLOW_DIR)/3_place.def
	python3 checks/placed_digest.py --self-test
	python3 checks/placed_digest.py --def $(FLOW_DIR)/3_place.def --check $(PLACED_DIGEST)

# Record the digest of the placed layout as built now, only where the base layout is meant to change
placed-digest-record: $(FLOW_DIR)/3_place.def
	python3 checks/placed_digest.py --def $(FLOW_DIR)/3_place.def --write $(PLACED_DIGEST)

# Everything that CI runs
ci: model-test bench-ci bench-periods flow-ci equivalence early floorplan-check placed-digest metal-source-digest metal-ci grade-ci \
    lanes4-ci \
    lowpower-source lowpower-ci lowpower-proofs

# The whole sign-off of the five revisions. The base layout is built, then the metal revision on it, the pin ECO
# revision on the metal revision, the 150 MHz grade, the derivative and the low-power revision. The five
# sign-off runs, each on SIGNOFF_THREADS threads, then start one after the other. A run peaks near 16 GB
# about ten minutes after its start and then holds about 13 GB through its DRC decks, which run side by side,
# so the next run starts once the last one has run SIGNOFF_STAGGER minutes and the machine has SIGNOFF_FREE_GB
# available. With 20 GB, three runs ran at a time and the target peaked at 45.8 GB (run 065), over the 40 GB
# that the machine allows. With 30 GB the last runs waited until an earlier one had ended, so the queue would
# have needed about six hours, while two runs in their DRC decks left 23 to 30 GB available (run 067). At 24 GB
# two runs left 17 to 22 GB for their first 80 minutes; a third then started, and the machine kept at least
# 10.4 GB available, about 37 GB in use (run 069). The runs of run 069 took 164 to 177 minutes, 156 to 160 in one
# DRC deck on one core (120 in run 067), so five runs, at most three at a time, need over six hours there.
# A sampler beside each run,
# and one beside the whole target, writes its peak resident memory and time to build/signoff/*.memory. The project's own checks
# follow, one revision after the other, since they share work folders. Every part runs even when an earlier
# one fails, and the target fails if any did. make base-signoff signs off the base layout itself, as
# release 1.1 did.
SIGNOFF_OUT ?= build/signoff/alabaster_pcg
SIGNOFF_ARGS ?=
SIGNOFF_THREADS := 7
SIGNOFF_SLOTS := 5
SIGNOFF_STAGGER := 12
SIGNOFF_FREE_GB := 24
signoff_run = signoff run $(1) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(2)
# The runs by their variables' prefix, longest first on release 1.5's run times (four lanes 137 min, grade
# 126, low power 118, metal 117, ECO 114); in run 065 they took 105 to 121 minutes each.
SIGNOFF_QUEUE := LANES4 GRADE LOWPOWER METAL ECO
# One run beside its sampler, in a subshell that ends with the run's status. Arguments: name, command line,
# output folder.
signoff_job = ( started=$$(date +%s); echo "sign-off $(1): started, log in $(3).log"; \
    $(2) > $(3).log 2>&1 & run=$$!; \
    python3 flow/memory_peak.py --pid $$run --name $(1) --out $(3).memory > /dev/null 2>&1 & sampler=$$!; \
    wait $$run; result=$$?; wait $$sampler; \
    cat $(3).log $(3).memory; \
    echo "sign-off $(1): exit $$result after $$(( ($$(date +%s) - started + 30) / 60 )) min"; \
    exit $$result )
# Wait for one started run to end, take its status and free its slot. wait -n with process numbers needs bash,
# and only the runs' subshells are waited for, never the whole target's sampler.
signoff_free_slot = free_slot() { \
    finished=; wait -n -p finished $$slots || status=1; \
    if [ -z "$$finished" ]; then echo "sign-off: lost track of the runs $$slots"; status=1; slots=; fi; \
    slots=$$(tr ' ' '\n' <<< "$$slots" | grep -vx "$$finished" | tr '\n' ' '); };
# Start a run of the queue once a slot is free, the last run started has run SIGNOFF_STAGGER minutes and the
# machine has SIGNOFF_FREE_GB available. Argument: the run's variable prefix.
signoff_available_gb = awk '/^MemAvailable:/ { print int($$2 / 1048576) }' /proc/meminfo
signoff_queued = while [ $$(wc -w <<< "$$slots") -ge $(SIGNOFF_SLOTS) ]; do free_slot; done; \
    while [ -n "$$slots" ] && { [ $$(( $$(date +%s) - last_start )) -lt $$(( $(SIGNOFF_STAGGER) * 60 )) ] || \
        [ $$($(signoff_available_gb)) -lt $(SIGNOFF_FREE_GB) ]; }; do sleep 30; done; \
    last_start=$$(date +%s); \
    $(call signoff_job,$(notdir $($(1)_SIGNOFF_OUT)),$($(1)_SIGNOFF_RUN),$($(1)_SIGNOFF_OUT)) & slots="$$slots $$!";

# The queue's recipe alone runs in bash, so that every other recipe keeps the shell it was built with
signoff: SHELL := /bin/bash
signoff:
	@case " $(SIGNOFF_ARGS) " in *" --record "*) \
	  echo "two runs would write runs/signoff.csv at once: record with make metal-signoff, eco-signoff, grade-signoff, lanes4-signoff or lowpower-signoff"; \
	  exit 1 ;; esac; \
	$(MAKE) gds || exit 1; \
	$(MAKE) metal-gds eco-gds grade-gds lanes4-gds lowpower-gds || exit 1; \
	mkdir -p build/signoff; \
	python3 flow/memory_peak.py --pid $$$$ --name "make signoff" --out build/signoff/signoff.memory > /dev/null 2>&1 & \
	status=0; \
	slots=; \
	last_start=0; \
	$(signoff_free_slot) \
	$(foreach run,$(SIGNOFF_QUEUE),$(call signoff_queued,$(run))) \
	while [ $$(wc -w <<< "$$slots") -gt 0 ]; do free_slot; done; \
	$(MAKE) metal-own-checks || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) grade-own-checks || status=1; \
	$(MAKE) lanes4-own-checks || status=1; \
	$(MAKE) lowpower-own-checks || status=1; \
	exit $$status

base-signoff:
	@$(MAKE) gds || exit 1; \
	status=0; \
	signoff run signoff/alabaster_pcg.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Run each quoted check command in turn, go on past a failure, count both, and fail if any check failed.
# Arguments: the name in the summary line, and the checks.
run_checks = failed=0; passed=0; \
    for check in $(2); do \
      echo "=== $$check"; \
      if $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== FAILED: $$check"; fi; \
    done; \
    echo "$(1): $$passed passed, $$failed failed"; test $$failed -eq 0

# Sign-off's extraction of the base's final layout, on which the clock tree check judges the base as it does
# the other revisions. Run the parasitics check alone in a folder of its own, since a sign-off run empties its
# folder first and would wipe a whole run's report in $(SIGNOFF_OUT).
OWN_PARASITICS_OUT := build/signoff/alabaster_pcg_parasitics
OWN_SPEF_SLOW := $(OWN_PARASITICS_OUT)/parasitics/slow_1p08V_125C.spef
OWN_SPEF_FAST := $(OWN_PARASITICS_OUT)/parasitics/fast_1p32V_m40C.spef

$(OWN_SPEF_SLOW) $(OWN_SPEF_FAST) &: $(FLOW_DIR)/6_final.def signoff/alabaster_pcg.toml signoff/alabaster_pcg.limits.toml
	@mkdir -p $(dir $(OWN_PARASITICS_OUT))
	signoff run signoff/alabaster_pcg.toml --only parasitics -j $(THREADS) --out $(OWN_PARASITICS_OUT) \
	    > $(OWN_PARASITICS_OUT).log 2>&1 || { tail -20 $(OWN_PARASITICS_OUT).log; rm -f $(OWN_SPEF_SLOW) $(OWN_SPEF_FAST); exit 1; }
	@grep '^PASS' $(OWN_PARASITICS_OUT).log

OWN_CHECKS = "python3 checks/floorplan_targets.py $(FLOW_DIR)/3_place.def" \
    "python3 checks/utilization.py --run final $(FLOW_DIR)/3_place.def $(FLOW_DIR)/6_final.def" \
    "python3 checks/spares.py --list $(FLOW_DIR)/6_final.spares.txt $(FLOW_DIR)/6_final.def" \
    "python3 checks/scan_shift.py $(FLOW_DIR)/6_final.v" \
    "tools/xcheck.sh" \
    "tools/xcheck.sh --netlist $(FLOW_DIR)/6_final.v" \
    "env CLOCK_TREE_DEF=$(FLOW_DIR)/6_final.def CLOCK_TREE_SPEF_SLOW=$(OWN_SPEF_SLOW) CLOCK_TREE_SPEF_FAST=$(OWN_SPEF_FAST) openroad -no_init -exit checks/clock_tree.tcl"

own-checks: $(OWN_SPEF_SLOW) $(OWN_SPEF_FAST)
	@$(call run_checks,own checks,$(OWN_CHECKS))

# Hand-off views of each revision, from its final files and sign-off folder. make handoff builds the
# metal and ECO revisions, the 150 MHz grade, the four-lane derivative and the low-power revision; make
# handoff-base, handoff-metal, handoff-eco, handoff-grade150, handoff-lanes4 or handoff-lowpower builds one,
# and HANDOFF_FINAL and HANDOFF_SIGNOFF can point it elsewhere.
REVISION ?= base
HANDOFF_DIR ?= build/handoff
HANDOFF_OUT := $(HANDOFF_DIR)/$(REVISION)
HANDOFF_THREADS := 4
ifeq ($(REVISION),base)
HANDOFF_FINAL ?= $(FLOW_DIR)
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
else ifeq ($(REVISION),metal)
HANDOFF_FINAL ?= build/metal
HANDOFF_SIGNOFF ?= build/signoff/alabaster_pcg_metal
else ifeq ($(REVISION),eco)
HANDOFF_FINAL ?= build/eco
HANDOFF_SIGNOFF ?= build/signoff/alabaster_pcg_eco
else ifeq ($(REVISION),grade150)
HANDOFF_FINAL ?= $(GRADE_DIR)
HANDOFF_SIGNOFF ?= build/signoff/alabaster_pcg_150
else ifeq ($(REVISION),lanes4)
HANDOFF_FINAL ?= $(LANES4_DIR)
HANDOFF_SIGNOFF ?= build/signoff/alabaster_pcg_lanes4
else ifeq ($(REVISION),lowpower)
HANDOFF_FINAL ?= $(LOWPOWER_DIR)
HANDOFF_SIGNOFF ?= build/signoff/alabaster_pcg_lp
endif
# The low-power revision is a drop-in for the base, so its views are checked against the base's stream
# budgets and core period
HANDOFF_CHECK_REVISION := $(if $(filter lowpower,$(REVISION)),base,$(REVISION))
# The grade's functional constraints are its own
handoff_sdc_func := $(if $(filter grade150,$(REVISION)),constraints/alabaster_pcg_150_func.sdc,constraints/alabaster_pcg_func.sdc)
handoff_sdc_shift := constraints/alabaster_pcg_shift.sdc
# The metal revision keeps the base revision's stream budgets
HANDOFF_BUDGET := $(if $(filter eco,$(REVISION)),eco,base)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
handoff_spef_slow := slow_1p08V_125C
handoff_spef_typ := typ_1p20V_25C
handoff_spef_fast := fast_1p32V_m40C
HANDOFF_VIEWS := $(foreach suffix,odb def gds lef v pins spares,$(HANDOFF_OUT)/alabaster_pcg.$(suffix)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/alabaster_pcg_$(corner).lib $(HANDOFF_OUT)/alabaster_pcg_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/alabaster_pcg_$(mode).sdc)
# The views take the final files by their absolute paths, which no flow rule names, so that a hand-off never
# reruns the flow: make gds builds the base revision's final files and the ECO's own rules the ECO's.
HANDOFF_FROM := $(abspath $(HANDOFF_FINAL))
HANDOFF_SOURCES := $(HANDOFF_FROM)/6_final.def $(HANDOFF_FROM)/6_final.odb flow/handoff.tcl $(LAYOUT_COMMON)
handoff_session = HANDOFF_FINAL=$(HANDOFF_FINAL) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_THREADS=$(HANDOFF_THREADS) \
    HANDOFF_VIEW=$(1) $(2) $(call run_pnr,flow/handoff.tcl)

.PHONY: handoff-base handoff-metal handoff-eco handoff-grade150 handoff-lanes4 handoff-lowpower handoff-views

handoff: handoff-metal handoff-eco handoff-grade150 handoff-lanes4 handoff-lowpower

handoff-base handoff-metal handoff-eco handoff-grade150 handoff-lanes4 handoff-lowpower: handoff-%:
	$(MAKE) --no-print-directory handoff-views REVISION=$*

# Check every view, then list them with their sources
handoff-views: $(HANDOFF_VIEWS)
	python3 checks/handoff_views.py $(HANDOFF_OUT) --revision $(HANDOFF_CHECK_REVISION) --router "$(run_pnr)"
	python3 flow/handoff_list.py $(HANDOFF_OUT) --final $(HANDOFF_FINAL) > $(HANDOFF_OUT)/views.txt
	@cat $(HANDOFF_OUT)/views.txt

# Copy the routed database, DEF and GDS
$(addprefix $(HANDOFF_OUT)/alabaster_pcg.,def odb gds): $(HANDOFF_OUT)/alabaster_pcg.%: $(HANDOFF_FROM)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# Copy the spare list
$(HANDOFF_OUT)/alabaster_pcg.spares: $(HANDOFF_FROM)/6_final.def
	@mkdir -p $(@D)
	cp $(HANDOFF_FROM)/6_final.spares.txt $@

# LEF abstract and the netlist without fill
$(HANDOFF_OUT)/alabaster_pcg.lef $(HANDOFF_OUT)/alabaster_pcg.v &: $(HANDOFF_SOURCES)
	@mkdir -p $(HANDOFF_OUT)/work
	$(call logged,$(call handoff_session,abstract),$(HANDOFF_OUT)/work/abstract.log)

# Constraints of each mode written flat, with the models' copy beside them
$(HANDOFF_OUT)/alabaster_pcg_%.sdc $(HANDOFF_OUT)/work/alabaster_pcg_%_model.sdc: $(HANDOFF_SOURCES) $(SDC_FILES)
	@mkdir -p $(HANDOFF_OUT)/work
	$(call logged,$(call handoff_session,constraints,HANDOFF_MODE=$* HANDOFF_SDC=$(handoff_sdc_$*) HANDOFF_STREAM_BUDGET=$(HANDOFF_BUDGET)),$(HANDOFF_OUT)/work/$*.log)

# Parasitics and Liberty model of each corner, in a session of its own. Sign-off's parasitics serve only where
# its report names the digest of this revision's final DEF; otherwise the router extracts them.
$(HANDOFF_OUT)/alabaster_pcg_%.lib $(HANDOFF_OUT)/alabaster_pcg_%.spef: $(HANDOFF_SOURCES) $(HANDOFF_OUT)/work/alabaster_pcg_func_model.sdc \
    $(wildcard $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_SIGNOFF)/parasitics/*.spef)
	rm -f $(HANDOFF_OUT)/alabaster_pcg_$*.spef
	if grep -qs $$(sha256sum < $(HANDOFF_FROM)/6_final.def | cut -c1-64) $(HANDOFF_SIGNOFF)/report.json \
	    && cp $(HANDOFF_SIGNOFF)/parasitics/$(handoff_spef_$*).spef $(HANDOFF_OUT)/alabaster_pcg_$*.spef 2>/dev/null; then \
	  parasitics=signoff; echo "copied from sign-off, $(HANDOFF_SIGNOFF)/parasitics/$(handoff_spef_$*).spef"; \
	else \
	  parasitics=extract; echo "extracted by the router from $(HANDOFF_FINAL)/6_final.odb"; \
	fi > $(HANDOFF_OUT)/work/alabaster_pcg_$*.parasitics; \
	$(call logged,$(call handoff_session,model,HANDOFF_CORNER=$* HANDOFF_PARASITICS=$$parasitics),$(HANDOFF_OUT)/work/$*.log)
	@echo "$* parasitics: $$(cat $(HANDOFF_OUT)/work/alabaster_pcg_$*.parasitics)"

# Pin order by edge
$(HANDOFF_OUT)/alabaster_pcg.pins: $(HANDOFF_FROM)/6_final.def flow/pin_order.py
	@mkdir -p $(@D)
	python3 flow/pin_order.py $< $@

$(HANDOFF_FROM)/6_final.%:
	@echo "handoff: $@ is missing, so the $(REVISION) revision is not built"; exit 1

# Power of a sign-off run by unit and kind. POWER_FOLDER names a sign-off output folder whose power check ran,
# such as build/signoff/alabaster_pcg_lp; each instance's power is taken again from its power folder, and the
# table is summed beside sign-off's figures. POWER_BUSY may add UNIT=PIN pairs whose high share is shown.
POWER_FOLDER ?=
POWER_BUSY ?=
POWER_WORK = build/power/$(notdir $(POWER_FOLDER))

.PHONY: power-table

power-table:
	@test -n "$(POWER_FOLDER)" || { echo "power table: give POWER_FOLDER, a sign-off output folder with power/"; exit 1; }
	@mkdir -p $(POWER_WORK)
	$(call logged,POWER_OUT=$(POWER_FOLDER) POWER_TABLE=$(POWER_WORK)/instances.tsv openroad -no_init -exit flow/power_breakdown.tcl,$(POWER_WORK)/breakdown.log)
	@grep '^power breakdown:' $(POWER_WORK)/breakdown.log | tail -1
	python3 flow/power_table.py $(POWER_WORK)/instances.tsv --report $(POWER_FOLDER)/report.json \
	    --activity $(POWER_FOLDER)/activity/activity.tcl $(foreach pair,$(POWER_BUSY),--busy $(pair))

# Workload power of a layout stage before routing, to judge a change at placement (STAGE=place) or after the
# clock trees (STAGE=cts); STAGE=final reads a routed layout the same way. The router writes the stage's
# netlist and placement parasitics, the simulator runs the bench's workload on that netlist, and OpenROAD
# reports the power at the typical corner, because the router's own power report reads the registers' clock
# pins at half of sign-off's. make power-calibration runs it on the metal revision's routed layout and
# netlist, whose power sign-off measured.
STAGE ?= cts
POWER_STAGE_FILES := place:3_place cts:4_cts final:6_final
POWER_LAYOUT ?= $(FLOW_DIR)/$(patsubst $(STAGE):%,%,$(filter $(STAGE):%,$(POWER_STAGE_FILES))).def
POWER_DESIGN ?= $(DESIGN_JSON)
POWER_ESTIMATE_OUT ?= build/power-estimate/$(notdir $(FLOW_DIR))/$(STAGE)
POWER_SIM_NETLIST ?= $(POWER_ESTIMATE_OUT).v
POWER_BENCH_FILES = $(shell python3 -c "import json, sys; print(*json.load(open(sys.argv[1]))['bench']['files'])" $(POWER_DESIGN))
POWER_ENV = POWER_STAGE=$(STAGE) POWER_DEF=$(POWER_LAYOUT) POWER_OUT=$(POWER_ESTIMATE_OUT)

.PHONY: power-estimate power-calibration

$(POWER_ESTIMATE_OUT).v $(POWER_ESTIMATE_OUT).spef &: $(POWER_LAYOUT) flow/power_estimate.tcl $(LAYOUT_COMMON) flow/grade_150/layer_rc.tcl
	@test -n "$(filter $(STAGE),place cts final)" || { echo "power estimate: STAGE is place, cts or final, not $(STAGE)"; exit 1; }
	@mkdir -p $(@D)
	$(call logged,POWER_STEP=views $(POWER_ENV) $(call run_pnr,flow/power_estimate.tcl),$(POWER_ESTIMATE_OUT).views.log)

$(POWER_ESTIMATE_OUT)/activity.saif: $(POWER_SIM_NETLIST) $(POWER_DESIGN) $(POWER_BENCH_FILES) tools/power_activity.sh
	tools/power_activity.sh --netlist $(POWER_SIM_NETLIST) --design $(POWER_DESIGN) --work $(@D)

power-estimate: $(POWER_ESTIMATE_OUT).spef $(POWER_ESTIMATE_OUT)/activity.saif
	$(call logged,POWER_STEP=power $(POWER_ENV) POWER_ACTIVITY=$(POWER_ESTIMATE_OUT)/activity.saif \
	    openroad -no_init -exit flow/power_estimate.tcl,$(POWER_ESTIMATE_OUT).power.log)
	@grep '^power estimate:' $(POWER_ESTIMATE_OUT).power.log
	@sed -n '1,/^Total/p' $(POWER_ESTIMATE_OUT).power.rpt
	python3 flow/power_table.py $(POWER_ESTIMATE_OUT).power.tsv

power-calibration:
	$(MAKE) --no-print-directory power-estimate STAGE=final POWER_LAYOUT=$(METAL_DIR)/6_final.def \
	    POWER_SIM_NETLIST=$(METAL_DIR)/6_final.v POWER_DESIGN=$(METAL_SRC)/design.json \
	    POWER_ESTIMATE_OUT=build/power-estimate/metal/final

# Metal revision, the ECO revision on it, the 150 MHz grade, whose own flow runs with GRADE=150,
# the four-lane derivative, whose own flow runs with LANES=4, and the low-power revision, whose own flow runs
# with POWER=low
ifeq ($(GRADE)$(LANES)$(POWER),)
include eco/metal.mk
include eco/eco.mk
include flow/grade_150/grade.mk
include flow/lanes4/lanes4.mk
include flow/low_power/low_power.mk
endif
