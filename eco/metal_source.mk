# Release 1.2 metal revision: a copy of the sources with the UNCONVERGED patch

METAL_SRC := build/metal/src
METAL_PATCH := eco/metal/unconverged.patch
METAL_INPUTS := $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.sh) design.json \
    $(shell find tests/cases -type f -not -path '*/__pycache__/*' | sort)

.PHONY: metal-source metal-model-test metal-bench bench-periods

metal-source: $(METAL_SRC)/design.json

$(METAL_SRC).stamp: $(METAL_INPUTS) $(METAL_PATCH) eco/metal_source.mk FORCE
	$(call stamp)

# The copy's design description names its files from the repository root, as sign-off reads it
$(METAL_SRC)/design.json: $(METAL_SRC).stamp
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests
	cp -r rtl model tb design.json $(METAL_SRC)/
	cp -r tests/cases $(METAL_SRC)/tests/
	rm -rf $(METAL_SRC)/model/__pycache__
	patch -d $(METAL_SRC) -p1 --batch --forward --no-backup-if-mismatch < $(METAL_PATCH)
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(METAL_SRC)/\1/#g' $(METAL_SRC)/design.json

# The model's checks run on the copy's model and cases
metal-model-test: $(METAL_SRC)/design.json
	python3 $(METAL_SRC)/model/test_model.py

# Testbench runs of the copy, from the repository root, where the bench finds tests/cases
metal-bench: $(METAL_SRC)/design.json
	DESIGN_JSON=$(METAL_SRC)/design.json BUILD_DIR=build/metal/bench tb/run.sh

# Testbench runs of rtl/ and of the copy at the slowest and fastest clk_core period that the bench serves
BENCH_PERIODS := 7.299 6.666
BENCH_PERIODS_DIR := build/bench-periods

bench-periods: $(METAL_SRC)/design.json
	@failed=0; \
	for source in rtl metal; do \
	  if [ $$source = rtl ]; then design=design.json; else design=$(METAL_SRC)/design.json; fi; \
	  for period in $(BENCH_PERIODS); do \
	    work=$(BENCH_PERIODS_DIR)/$$source; \
	    mkdir -p $$work; \
	    python3 tb/design_at_period.py $$design $$period --out $$work/design_$$period.json || exit 1; \
	    DESIGN_JSON=$$work/design_$$period.json BUILD_DIR=$$work tb/run.sh > $$work/run_$$period.log 2>&1 || failed=$$((failed + 1)); \
	    rm -rf $$work/logs_$$period; mv $$work/logs $$work/logs_$$period; \
	    echo "=== $$source at $$period ns: $$(tail -n 1 $$work/run_$$period.log), $$(grep 'of run time' $$work/run_$$period.log)"; \
	  done; \
	done; \
	echo "bench at $(BENCH_PERIODS) ns: $$failed of 4 sets failed"; test $$failed -eq 0

# The patched copy against its committed digest, so that a change to rtl/, the model, the bench, the cases or
# the patch that would move the metal, ECO and grade revisions' source shows in CI
METAL_SOURCE_DIGEST := eco/metal/source.digest

.PHONY: metal-source-digest metal-source-digest-record

metal-source-digest: $(METAL_SRC)/design.json
	python3 checks/release_digest.py --self-test
	python3 checks/release_digest.py --check $(METAL_SOURCE_DIGEST)

# Record the digest of the patched copy as built now, only where the released source is meant to change
metal-source-digest-record: $(METAL_SRC)/design.json
	python3 checks/release_digest.py --write $(METAL_SOURCE_DIGEST) \
	    --generator "make metal-source-digest-record (checks/release_digest.py)" $(METAL_SRC)
