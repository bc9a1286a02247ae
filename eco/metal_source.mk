# Release 1.2 metal revision: a copy of the sources with the UNCONVERGED patch

METAL_SRC := build/metal/src
METAL_PATCH := eco/metal/unconverged.patch
METAL_INPUTS := $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.sh) design.json \
    $(shell find tests/cases -type f -not -path '*/__pycache__/*' | sort)

.PHONY: metal-source metal-model-test metal-bench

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
