# Metal revision: the UNCONVERGED status bit, made from the spare cells of release 1.1

METAL_DIR := build/metal
METAL_SIGNOFF_OUT := build/signoff/alabaster_pcg_metal
METAL_SIGNOFF_RUN = $(call signoff_run,signoff/alabaster_pcg_metal.toml,$(METAL_SIGNOFF_OUT))
METAL_DIGEST := eco/metal/release-1.1.digest
METAL_SCRIPTS := eco/metal/settings.tcl $(LAYOUT_COMMON)
metal_run = METAL_DIR=$(METAL_DIR) $(call run_pnr,$(1))

# Patched copy of the RTL, model and bench
include eco/metal_source.mk
METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
$(METAL_RTL_FILES): $(METAL_SRC)/design.json ;

.PHONY: metal metal-gds metal-digest metal-digest-record metal-synth metal-equivalence metal-cut-equivalence
.PHONY: metal-masks metal-image metal-signoff metal-own-checks metal-mutants-probe

metal: $(METAL_DIR)/6_final.def
metal-gds: $(METAL_DIR)/6_final.gds
metal-digest: $(METAL_DIR)/base/digest.pass
metal-synth: $(METAL_DIR)/1_synth.v
metal-equivalence: $(METAL_DIR)/equivalence.pass $(METAL_DIR)/synth_equivalence.pass
metal-cut-equivalence: $(METAL_DIR)/cut_equivalence.pass $(METAL_DIR)/cut_extra.fail
metal-masks: $(METAL_DIR)/masks.rpt

# Copy of release 1.1's final views, which the patch reads and never writes
$(METAL_DIR)/base.stamp: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds FORCE
	$(call stamp)

$(METAL_DIR)/base/6_final.odb: $(METAL_DIR)/base.stamp
	rm -rf $(METAL_DIR)/base
	mkdir -p $(METAL_DIR)/base
	cp $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.gds \
	    $(FLOW_DIR)/6_final.spares.txt $(FLOW_DIR)/1_synth.v $(METAL_DIR)/base/
	cp -r $(FLOW_DIR)/stages $(METAL_DIR)/base/stages

# The copy must be release 1.1's layout, wires included, before the patch reuses its masks
$(METAL_DIR)/base/digest.pass: $(METAL_DIR)/base/6_final.odb $(METAL_DIGEST) checks/layout_digest.py
	rm -f $@
	python3 checks/layout_digest.py --check $(METAL_DIGEST) --def $(METAL_DIR)/base/6_final.def \
	    --gds $(METAL_DIR)/base/6_final.gds | tee $(METAL_DIR)/base/digest.log
	cp $(METAL_DIR)/base/digest.log $@

# Record the digest of the base layout as built now, for a release's own checkout only
metal-digest-record: $(FLOW_DIR)/6_final.gds
	python3 checks/layout_digest.py --write $(METAL_DIGEST) --def $(FLOW_DIR)/6_final.def --gds $(FLOW_DIR)/6_final.gds

# Netlist edit on the spares, with the fanout, slew and load of every touched net checked before routing
$(METAL_DIR)/6_1_patch.stamp: $(METAL_DIR)/base/digest.pass eco/metal/patch.tcl $(METAL_SCRIPTS) $(SDC_FILES) \
    $(LEFS) $(SLOW_LIBS) $(FAST_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(METAL_DIR)/6_1_patch.def: $(METAL_DIR)/6_1_patch.stamp
	$(call logged,$(call metal_run,eco/metal/patch.tcl),$(METAL_DIR)/6_1_patch.log)
	@grep '^patch: [0-9]' $(METAL_DIR)/6_1_patch.log

# Route the patch's nets alone in a scratch session, with every other net held
$(METAL_DIR)/6_2_route.stamp: $(METAL_DIR)/6_1_patch.def eco/metal/route.tcl $(METAL_SCRIPTS) $(LEFS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(METAL_DIR)/6_2_route.def: $(METAL_DIR)/6_2_route.stamp
	$(call logged,$(call metal_run,eco/metal/route.tcl),$(METAL_DIR)/6_2_route.log)
	@grep -e '^route:' -e 'Number of violations' $(METAL_DIR)/6_2_route.log | tail -2

# Splice the new routes into the patched layout
$(METAL_DIR)/6_3_splice.stamp: $(METAL_DIR)/6_1_patch.def $(METAL_DIR)/6_2_route.def eco/metal/splice.py FORCE
	$(call stamp)

$(METAL_DIR)/6_3_splice.def: $(METAL_DIR)/6_3_splice.stamp
	$(call logged,python3 eco/metal/splice.py --patched $(METAL_DIR)/6_1_patch.def --routed $(METAL_DIR)/6_2_route.def \
	    --nets $(METAL_DIR)/6_1_patch.nets --out $@,$(METAL_DIR)/6_3_splice.log)
	@tail -1 $(METAL_DIR)/6_3_splice.log

# Checks, views, the spare list with the used spares, and the patch's timing
$(METAL_DIR)/6_final.stamp: $(METAL_DIR)/6_3_splice.def eco/metal/final.tcl $(METAL_SCRIPTS) $(SDC_FILES) \
    $(LEFS) $(SLOW_LIBS) $(FAST_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(METAL_DIR)/6_final.def: $(METAL_DIR)/6_final.stamp
	$(call logged,$(call metal_run,eco/metal/final.tcl),$(METAL_DIR)/6_final.log)
	@head -3 $(METAL_DIR)/6_final.patch.rpt
	@cat $(METAL_DIR)/6_final.summary

$(METAL_DIR)/6_final.spares.txt: $(METAL_DIR)/6_final.def ;

$(METAL_DIR)/6_final.gds: $(METAL_DIR)/6_final.def flow/gds.py $(LEFS) $(CELL_GDS)
	$(call logged,$(PYTHON_EXE) flow/gds.py --def $< --top $(DESIGN_TOP) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --map $(PLATFORM_DIR)/sg13g2.map $(foreach lef,$(LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    --allow-empty '$(EMPTY_CELLS)' --out $@,$(METAL_DIR)/6_final.gds.log)
	@tail -1 $(METAL_DIR)/6_final.gds.log

# Picture of the patch's nets around their spare group, for the documents
metal-image: $(METAL_DIR)/6_final.def eco/metal/image.tcl flow/png_note.py
	METAL_DIR=$(METAL_DIR) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit eco/metal/image.tcl \
	    > $(METAL_DIR)/6_final.patch_image.log 2>&1 || { tail -20 $(METAL_DIR)/6_final.patch_image.log; exit 1; }
	cp $(METAL_DIR)/6_final.patch.png doc/metal_patch.png
	python3 flow/png_note.py doc/metal_patch.png "Generated by make metal-image (eco/metal/image.tcl) from $(METAL_DIR)/6_final.def"

# Masks that the change needs: the two layouts compared layer by layer
$(METAL_DIR)/masks.rpt: $(METAL_DIR)/6_final.gds $(METAL_DIR)/base/digest.pass checks/mask_xor.py
	$(call logged,python3 checks/mask_xor.py $(METAL_DIR)/base/6_final.gds $(METAL_DIR)/6_final.gds --threads 4 \
	    --report $@.new,$(METAL_DIR)/masks.log)
	mv $@.new $@
	@cat $@

# Synthesis of the patched RTL. Its netlist serves for sign-off's equiv check only where the multiplier cones
# match release 1.1's synthesis; otherwise release 1.1's netlist takes the same patch.
$(METAL_DIR)/synth/1_synth.stamp: $(METAL_RTL_FILES) tools/synth.tcl tools/run_synth.sh $(SDC_FILES) $(LEFS) $(SLOW_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DESIGN_TOP) $(THREADS))

$(METAL_DIR)/synth/1_synth.v: $(METAL_DIR)/synth/1_synth.stamp
	rm -rf $(METAL_DIR)/synth/stages
	$(call logged,SYNTH_DIR=$(METAL_DIR)/synth RTL_FILES="$(METAL_RTL_FILES)" $(run_synth),$(METAL_DIR)/synth/1_synth.log)

$(METAL_DIR)/1_synth.stamp: $(METAL_DIR)/synth/1_synth.v $(METAL_DIR)/base/6_final.odb eco/metal/cones.py \
    eco/metal/synth_patch.py eco/metal/settings.tcl FORCE
	$(call stamp)

$(METAL_DIR)/1_synth.v: $(METAL_DIR)/1_synth.stamp
	python3 eco/metal/cones.py --base $(METAL_DIR)/base/1_synth.v --patched $(METAL_DIR)/synth/1_synth.v \
	    --report $(METAL_DIR)/1_synth.cones.rpt; status=$$?; \
	if [ $$status -eq 0 ]; then cp $(METAL_DIR)/synth/1_synth.v $@; \
	elif [ $$status -eq 1 ]; then python3 eco/metal/synth_patch.py --settings eco/metal/settings.tcl --layout $(METAL_DIR)/base/6_final.v \
	    --netlist $(METAL_DIR)/base/1_synth.v --out $@; \
	else exit 1; fi

# Equivalence: the metal netlist and files.synth against the patched RTL
$(METAL_DIR)/equivalence.stamp: $(METAL_DIR)/6_final.def $(METAL_RTL_FILES) tools/tools.mk tools/equiv_job.py \
    tools/remove_ports.py FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(METAL_DIR)/equivalence.pass: $(METAL_DIR)/equivalence.stamp
	rm -f $@
	$(call run_equiv,$(realpath $(METAL_DIR))/equivalence,$(METAL_DIR)/6_final.v,$(METAL_DIR)/base/stages,$(METAL_RTL_FILES))
	cp $(METAL_DIR)/equivalence/$(EQUIV_LOG) $@

$(METAL_DIR)/synth_equivalence.stamp: $(METAL_DIR)/1_synth.v $(METAL_RTL_FILES) tools/tools.mk tools/equiv_job.py \
    tools/remove_ports.py FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(METAL_DIR)/synth_equivalence.pass: $(METAL_DIR)/synth_equivalence.stamp
	rm -f $@
	$(call run_equiv,$(realpath $(METAL_DIR))/synth_equivalence,$(METAL_DIR)/1_synth.v,$(METAL_DIR)/base/stages,$(METAL_RTL_FILES))
	cp $(METAL_DIR)/synth_equivalence/$(EQUIV_LOG) $@

# The patch changes nothing else: with the new register and STATUS bit 9 of the read data cut, the metal
# netlist equals release 1.1's RTL, and with a deliberate extra change it does not
METAL_CUT_RTL = $(filter-out rtl/$(DESIGN_TOP).sv,$(RTL_FILES)) $(METAL_DIR)/cut/$(DESIGN_TOP).sv

$(METAL_DIR)/cut.stamp: $(METAL_DIR)/6_final.def $(RTL_FILES) eco/metal/cut.py tools/tools.mk tools/equiv_job.py \
    tools/remove_ports.py FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(METAL_DIR)/cut_equivalence.pass: $(METAL_DIR)/cut.stamp
	rm -rf $@ $(METAL_DIR)/cut
	mkdir -p $(METAL_DIR)/cut
	python3 eco/metal/cut.py --netlist $(METAL_DIR)/6_final.v $(METAL_DIR)/cut/6_final.v \
	    --rtl rtl/$(DESIGN_TOP).sv $(METAL_DIR)/cut/$(DESIGN_TOP).sv
	$(call run_equiv,$(realpath $(METAL_DIR))/cut/equivalence,$(METAL_DIR)/cut/6_final.v,$(METAL_DIR)/base/stages,$(METAL_CUT_RTL))
	cp $(METAL_DIR)/cut/equivalence/$(EQUIV_LOG) $@

$(METAL_DIR)/cut_extra.fail: $(METAL_DIR)/cut_equivalence.pass
	rm -rf $@ $(METAL_DIR)/cut_extra
	mkdir -p $(METAL_DIR)/cut_extra
	python3 eco/metal/cut.py --extra-change --netlist $(METAL_DIR)/6_final.v $(METAL_DIR)/cut_extra/6_final.v
	@status=0; $(MAKE) --no-print-directory metal-cut-extra-proof > $(METAL_DIR)/cut_extra/proof.log 2>&1 || status=$$?; \
	tail -4 $(METAL_DIR)/cut_extra/proof.log; \
	if [ $$status -eq 0 ]; then echo "cut proof: the extra change passed, expected a difference"; exit 1; fi; \
	grep -q '^equivalence exit 1$$' $(METAL_DIR)/cut_extra/proof.log || { echo "cut proof: no difference found"; exit 1; }; \
	echo "cut proof: the extra change is found, as expected"
	cp $(METAL_DIR)/cut_extra/proof.log $@

.PHONY: metal-cut-extra-proof
metal-cut-extra-proof:
	$(call run_equiv,$(realpath $(METAL_DIR))/cut_extra/equivalence,$(METAL_DIR)/cut_extra/6_final.v,$(METAL_DIR)/base/stages,$(METAL_CUT_RTL))

# The metal revision's sign-off, then its own checks, which run even when the sign-off fails
metal-signoff: metal-gds metal-synth
	@status=0; \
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

METAL_OWN_CHECKS = "$(MAKE) --no-print-directory metal-digest" \
    "$(MAKE) --no-print-directory metal-masks" \
    "$(MAKE) --no-print-directory metal-equivalence" \
    "$(MAKE) --no-print-directory metal-cut-equivalence" \
    "python3 checks/utilization.py --run metal $(METAL_DIR)/6_final.def" \
    "python3 checks/spares.py --list $(METAL_DIR)/6_final.spares.txt $(METAL_DIR)/6_final.def" \
    "python3 checks/scan_shift.py $(METAL_DIR)/6_final.v" \
    "tools/xcheck.sh --netlist $(METAL_DIR)/6_final.v" \
    "python3 checks/eco_latency.py --base $(FLOW_DIR)/6_final.v --eco $(METAL_DIR)/6_final.v --work build/checks/metal_latency" \
    "env CLOCK_TREE_DEF=$(METAL_DIR)/6_final.def CLOCK_TREE_SPEF_SLOW=$(METAL_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef CLOCK_TREE_SPEF_FAST=$(METAL_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef openroad -no_init -exit checks/clock_tree.tcl" \
    "env PATCH_DEF=$(METAL_DIR)/6_final.def PATCH_CELLS=$(METAL_DIR)/6_1_patch.cells PATCH_SPEF_DIR=$(METAL_SIGNOFF_OUT)/parasitics PATCH_REPORT=$(METAL_DIR)/6_final.patch_signoff.rpt $(call run_pnr,eco/metal/patch_timing.tcl)"

metal-own-checks:
	+@$(call run_checks,metal own checks,$(METAL_OWN_CHECKS))
