# Four-lane derivative: the metal revision's function with LANES = 4 in a layout of its own at 137 MHz

LANES4_SRC := $(LANES4_DIR)/src
LANES4_SIGNOFF_OUT := build/signoff/alabaster_pcg_lanes4
LANES4_SIGNOFF_RUN = $(call signoff_run,signoff/alabaster_pcg_lanes4.toml,$(LANES4_SIGNOFF_OUT))

.PHONY: lanes4-source lanes4-source-diff

# A fresh copy of rtl/, the model and the bench with the locked patch applied and LANES set to 4 in the copy's
# top alone, since the bench overrides no parameter. The metal revision's copy stays three lanes.
lanes4-source: $(LANES4_DESIGN)

$(LANES4_SRC).stamp: $(METAL_INPUTS) $(METAL_PATCH) flow/lanes4/lanes4.mk FORCE
	$(call stamp)

$(LANES4_DESIGN): $(LANES4_SRC).stamp
	rm -rf $(LANES4_SRC)
	mkdir -p $(LANES4_SRC)
	cp -r rtl model tb design.json $(LANES4_SRC)/
	rm -rf $(LANES4_SRC)/model/__pycache__
	patch -d $(LANES4_SRC) -p1 --batch --forward --no-backup-if-mismatch < $(METAL_PATCH)
	sed -i 's/^\(  parameter int LANES = \)3$$/\14/' $(LANES4_SRC)/rtl/alabaster_pcg.sv
	grep -c '^  parameter int LANES = 4$$' $(LANES4_SRC)/rtl/alabaster_pcg.sv | grep -qx 1 \
	    || { echo "lanes4-source: the top's LANES default was not found"; exit 1; }
	sed -e 's#"\(rtl\|tb\|model\)/#"$(LANES4_SRC)/\1/#g' $(LANES4_SRC)/design.json > $@

# The derivative's copy against the metal revision's, as the run records show it
lanes4-source-diff: $(LANES4_DESIGN) $(METAL_SRC)/design.json
	diff -r $(METAL_SRC) $(LANES4_SRC) --exclude design.json --exclude tests; test $$? -le 1

# What CI runs of the derivative: the flow through placement with its timing, sign-off's early run on the
# placed layout, and the floorplan, scan and spare checks
.PHONY: lanes4-ci lanes4-signoff

lanes4-ci: $(LANES4_DESIGN)
	$(MAKE) --no-print-directory LANES=4 flow-ci early floorplan-check

# The derivative's sign-off, then its own checks, which run even when the sign-off fails
lanes4-signoff: $(LANES4_DESIGN)
	@$(MAKE) --no-print-directory LANES=4 gds || exit 1; \
	status=0; \
	$(LANES4_SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory lanes4-own-checks || status=1; \
	exit $$status

# A flow target of the derivative, such as make lanes4-place or lanes4-gds
lanes4-%: $(LANES4_DESIGN)
	$(MAKE) --no-print-directory LANES=4 $*

# The checks of the targets that sign-off does not measure, each one of the project's scripts on the
# derivative's files
LANES4_OWN_CHECKS = "python3 checks/floorplan_targets.py $(LANES4_DIR)/3_place.def $(LANES4_FLOORPLAN_CHECK_ARGS) \
        --stitch-json $(LANES4_DIR)/3_2_stitch.json --swap-json $(LANES4_DIR)/2_2_scan.json" \
    "python3 checks/utilization.py --run lanes4 $(LANES4_DIR)/6_final.def" \
    "python3 checks/spares.py --list $(LANES4_DIR)/6_final.spares.txt $(LANES4_DIR)/6_final.def" \
    "python3 checks/scan_shift.py $(LANES4_DIR)/6_final.v --scan-json $(LANES4_DIR)/3_2_stitch.json" \
    "tools/xcheck.sh --netlist $(LANES4_DIR)/6_final.v --design $(LANES4_DESIGN)" \
    "env CLOCK_TREE_DEF=$(LANES4_DIR)/6_final.def CLOCK_TREE_SPEF_SLOW=$(LANES4_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef CLOCK_TREE_SPEF_FAST=$(LANES4_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef openroad -no_init -exit checks/clock_tree.tcl" \
    "$(MAKE) --no-print-directory LANES=4 equivalence"

.PHONY: lanes4-own-checks

lanes4-own-checks: $(LANES4_DESIGN)
	+@$(call run_checks,lanes4 own checks,$(LANES4_OWN_CHECKS))
