# Metal revision: the UNCONVERGED status bit of the patched copy, laid out by the base's flow

METAL_DIR := build/metal
METAL_SIGNOFF_OUT := build/signoff/alabaster_pcg_metal
METAL_SIGNOFF_RUN = $(call signoff_run,signoff/alabaster_pcg_metal.toml,$(METAL_SIGNOFF_OUT))

# Patched copy of the RTL, model and bench
include eco/metal_source.mk
METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
$(METAL_RTL_FILES): $(METAL_SRC)/design.json ;

.PHONY: metal metal-gds metal-synth metal-place metal-equivalence metal-image metal-ci metal-signoff
.PHONY: metal-own-checks metal-mutants-probe

# The base's stages, settings, floorplan and pins on the patched copy, in build/metal
metal metal-gds metal-synth metal-place metal-equivalence metal-image: $(METAL_SRC)/design.json
	$(MAKE) --no-print-directory METAL=1 $(patsubst metal-%,%,$(patsubst metal,final,$(subst metal-image,layout-image,$@)))

# The revision's final files, which the ECO revision starts from, as the flow in build/metal writes them
ifeq ($(METAL),)
METAL_FILES := $(addprefix $(METAL_DIR)/,1_synth.v 6_final.def 6_final.odb 6_final.v 6_final.gds 6_final.spares.txt)
$(METAL_FILES) &: $(METAL_SRC)/design.json FORCE
	$(MAKE) --no-print-directory METAL=1 gds
endif

# What CI runs of the revision: the flow through placement with its timing, sign-off's early run on the placed
# layout, and the floorplan, scan and spare checks
metal-ci: $(METAL_SRC)/design.json
	$(MAKE) --no-print-directory METAL=1 flow-ci early floorplan-check

# The metal revision's sign-off, then its own checks, which run even when the sign-off fails
metal-signoff: $(METAL_SRC)/design.json
	@$(MAKE) --no-print-directory metal-gds || exit 1; \
	status=0; \
	$(METAL_SIGNOFF_RUN) || status=1; \
	$(MAKE) metal-own-checks || status=1; \
	exit $$status

# Mutant draws on the patched register block and sequencer alone, the default draw and seeds 2 to 8. A probe, not
# part of the sign-off: each draw is held to the sign-off's bars, and the target fails if any draw misses them.
METAL_MUTANT_SEEDS := 1 2 3 4 5 6 7 8

metal-mutants-probe: $(METAL_SRC)/design.json
	@failed=0; \
	for seed in $(METAL_MUTANT_SEEDS); do \
	  if [ $$seed = 1 ]; then draw=; else draw="--seed $$seed"; fi; \
	  out=build/signoff/metal_mutants_$$seed; \
	  signoff run signoff/alabaster_pcg_metal_mutants.toml --only mutants -j $(THREADS) $$draw --out $$out \
	      > $$out.log 2>&1 || failed=$$((failed + 1)); \
	  echo "=== seed $$seed: $$(grep -E '^(PASS|FAIL|ERROR) ' $$out.log | tr -s ' ')"; \
	  grep -E 'fail (all|control)|note: survivor' $$out.log || true; \
	done; \
	echo "metal mutants probe: $$failed of $(words $(METAL_MUTANT_SEEDS)) draws under the bars"; test $$failed -eq 0

# The checks of the targets that sign-off does not measure, each one of the project's scripts on the revision's
# files, with the step latency against the base's netlist
METAL_OWN_CHECKS = "python3 checks/floorplan_targets.py $(METAL_DIR)/3_place.def --synth-json $(BASE_SYNTH_STATS) \
        --stitch-json $(METAL_DIR)/3_2_stitch.json --swap-json $(METAL_DIR)/2_2_scan.json" \
    "python3 checks/utilization.py --run metal $(METAL_DIR)/3_place.def $(METAL_DIR)/6_final.def" \
    "python3 checks/spares.py --list $(METAL_DIR)/6_final.spares.txt $(METAL_DIR)/6_final.def" \
    "python3 checks/scan_shift.py $(METAL_DIR)/6_final.v --scan-json $(METAL_DIR)/3_2_stitch.json" \
    "tools/xcheck.sh --netlist $(METAL_DIR)/6_final.v" \
    "python3 checks/eco_latency.py --base $(FLOW_DIR)/6_final.v --eco $(METAL_DIR)/6_final.v --work build/checks/metal_latency" \
    "env CLOCK_TREE_DEF=$(METAL_DIR)/6_final.def CLOCK_TREE_SPEF_SLOW=$(METAL_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef CLOCK_TREE_SPEF_FAST=$(METAL_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef openroad -no_init -exit checks/clock_tree.tcl" \
    "$(MAKE) --no-print-directory metal-equivalence"

metal-own-checks:
	+@$(call run_checks,metal own checks,$(METAL_OWN_CHECKS))
