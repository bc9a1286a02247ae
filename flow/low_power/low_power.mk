# Low-power revision: the metal revision's function with clock gating added, on the base's outline and pins at 137 MHz

LOWPOWER_SRC := $(LOWPOWER_DIR)/src
LOWPOWER_PATCH := lowpower/clock_gating.patch
LOWPOWER_PROOFS := lowpower/proofs
LOWPOWER_SIGNOFF_OUT := build/signoff/alabaster_pcg_lp
LOWPOWER_SIGNOFF_RUN = $(call signoff_run,signoff/alabaster_pcg_lp.toml,$(LOWPOWER_SIGNOFF_OUT))

.PHONY: lowpower-source lowpower-ci lowpower-netlist-bench lowpower-proofs lowpower-signoff lowpower-own-checks

# A fresh copy of rtl/, the model, the bench and the cases, with the locked patch and then the revision's own
# applied. Neither may apply with fuzz, since a patch that lands on moved context is taken for a stale one.
lowpower-source: $(LOWPOWER_DESIGN)

$(LOWPOWER_SRC).stamp: $(METAL_INPUTS) $(METAL_PATCH) $(LOWPOWER_PATCH) flow/low_power/low_power.mk FORCE
	$(call stamp)

$(LOWPOWER_DESIGN): $(LOWPOWER_SRC).stamp
	rm -rf $(LOWPOWER_SRC) $@
	mkdir -p $(LOWPOWER_SRC)/tests
	cp -r rtl model tb design.json $(LOWPOWER_SRC)/
	cp -r tests/cases $(LOWPOWER_SRC)/tests/
	rm -rf $(LOWPOWER_SRC)/model/__pycache__
	patch -d $(LOWPOWER_SRC) -p1 --batch --forward --fuzz 0 --no-backup-if-mismatch < $(METAL_PATCH) \
	    || { echo "lowpower-source: $(METAL_PATCH) does not apply to a fresh copy"; exit 1; }
	patch -d $(LOWPOWER_SRC) -p1 --batch --forward --fuzz 0 --no-backup-if-mismatch < $(LOWPOWER_PATCH) \
	    || { echo "lowpower-source: $(LOWPOWER_PATCH) does not apply after $(METAL_PATCH)"; exit 1; }
	sed -e 's#"\(rtl\|tb\|model\)/#"$(LOWPOWER_SRC)/\1/#g' $(LOWPOWER_SRC)/design.json > $@

# What CI runs of the revision: the sign-off command's checks of its RTL and bench, the flow through placement
# with its timing on the base floorplan, the bench's twelve runs on the placed netlist, sign-off's early run on
# the placed layout, and the floorplan, scan and spare checks
lowpower-ci: $(LOWPOWER_DESIGN)
	signoff run signoff/alabaster_pcg_lp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-lp-ci
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory POWER=low flow-ci
	$(MAKE) --no-print-directory lowpower-netlist-bench
	$(MAKE) --no-print-directory POWER=low early floorplan-check

# The bench's twelve runs on the placed netlist, with the metal revision's iteration, first beat and step
lowpower-netlist-bench: $(LOWPOWER_DESIGN)
	python3 checks/netlist_bench.py --netlist $(LOWPOWER_DIR)/3_place.v --design $(LOWPOWER_DESIGN) \
	    --work $(LOWPOWER_DIR)/netlist-bench --expect iteration_cycles=608 --expect first_beat_cycles=6400 \
	    --expect step_cycles=6463 --jobs 4

# Unit proofs of the clock gating against the metal revision's units, each run from its own folder. A proof that
# ends without a verdict passes only as undecided, and only where lowpower/proofs/undecided.txt lists it with
# its depth and reason.
lowpower-proofs: $(LOWPOWER_DESIGN) $(METAL_SRC)/design.json
	python3 flow/low_power/proofs.py --proofs $(LOWPOWER_PROOFS) --work $(LOWPOWER_DIR)/proofs

# The revision's sign-off, then its own checks, which run even when the sign-off fails
lowpower-signoff: $(LOWPOWER_DESIGN)
	@$(MAKE) --no-print-directory lowpower-gds || exit 1; \
	status=0; \
	$(LOWPOWER_SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory lowpower-own-checks || status=1; \
	exit $$status

# A flow target of the revision, such as make lowpower-place or lowpower-gds, after the base floorplan whose
# outline, rows, pins, SRAM places and power grid it starts from
lowpower-%: $(LOWPOWER_DESIGN)
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory POWER=low $*

# The checks of the targets that sign-off does not measure, each one of the project's scripts on the
# revision's files. The floorplan check sizes the core by the base's synthesis, whose outline the revision
# keeps, and the scan shift holds scan_mode high, so every clock gate is transparent while the chains shift.
LOWPOWER_OWN_CHECKS = "python3 checks/floorplan_targets.py $(LOWPOWER_DIR)/3_place.def --synth-json $(BASE_SYNTH_STATS) \
        --stitch-json $(LOWPOWER_DIR)/3_2_stitch.json --swap-json $(LOWPOWER_DIR)/2_2_scan.json" \
    "python3 checks/utilization.py --run lowpower $(LOWPOWER_DIR)/6_final.def" \
    "python3 checks/spares.py --list $(LOWPOWER_DIR)/6_final.spares.txt $(LOWPOWER_DIR)/6_final.def" \
    "python3 checks/scan_shift.py $(LOWPOWER_DIR)/6_final.v --scan-json $(LOWPOWER_DIR)/3_2_stitch.json" \
    "tools/xcheck.sh --netlist $(LOWPOWER_DIR)/6_final.v --design $(LOWPOWER_DESIGN)" \
    "env CLOCK_TREE_DEF=$(LOWPOWER_DIR)/6_final.def CLOCK_TREE_SPEF_SLOW=$(LOWPOWER_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef CLOCK_TREE_SPEF_FAST=$(LOWPOWER_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef openroad -no_init -exit checks/clock_tree.tcl" \
    "$(MAKE) --no-print-directory POWER=low equivalence"

lowpower-own-checks: $(LOWPOWER_DESIGN)
	+@$(call run_checks,lowpower own checks,$(LOWPOWER_OWN_CHECKS))
