# ECO revisions

# Each revision is a patched copy of the base sources under build/REVISION/src.
# A revision takes the patches of the revisions below it and then its own.
ECO_SOURCES := rtl tb model tests design.json
ECO_INPUTS := $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc') design.json)
ECO_PATCHES_eco1 := eco/eco1.patch
ECO_PATCHES_eco2 := eco/eco1.patch eco/eco2.patch
ECO_PATCHES_eco3 := eco/eco1.patch eco/eco2.patch eco/eco3.patch
ECO_CORES ?= $(or $(SIGNOFF_CORES),4)

.PHONY: eco-sources eco-bench eco-mutants eco-model-test

# Copy, patch and point design.json at the copy
# The stamp holds the hash of the base sources and the patches, so the copy
# is made again on new content only. Patches must apply without fuzz, and a
# hunk that fails stops make with patch's own message. The copy's design.json
# names its own files, and every run reads its case files from the copy.
define eco_copy
build/$(1)/src.sha256: $(ECO_INPUTS) $(ECO_PATCHES_$(1)) FORCE
	@mkdir -p build/$(1)
	@new=$$$$(mktemp $$@.XXXXXX); \
	sha256sum $(ECO_INPUTS) $(ECO_PATCHES_$(1)) > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi

build/$(1)/src/design.json: build/$(1)/src.sha256
	@echo "$(1): copying the base sources to build/$(1)/src"
	@rm -rf build/$(1)/src
	@mkdir -p build/$(1)/src
	@cp -r $(ECO_SOURCES) build/$(1)/src/
	@find build/$(1)/src -name __pycache__ -prune -exec rm -rf {} +
	@for file in $(ECO_PATCHES_$(1)); do \
	  echo "$(1): applying $$$$file"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d build/$(1)/src -i $(CURDIR)/$$$$file > build/$(1)/patch.log 2>&1 \
	    || { cat build/$(1)/patch.log; echo "$(1): $$$$file does not apply"; rm -f build/$(1)/src/design.json; exit 1; }; \
	done
	@if [ -n "$$$$(find build/$(1)/src -name '*.rej' -o -name '*.orig')" ]; then echo "$(1): patch left rejects"; exit 1; fi
	@jq --arg copy build/$(1)/src/ \
	  '.files |= map($$$$copy + .) | .model |= $$$$copy + . | .bench.files |= map($$$$copy + .) | .bench.data |= map($$$$copy + .) | .bench.plusargs |= map(. + " +cases=" + $$$$copy + "tests/cases")' \
	  build/$(1)/src/design.json > build/$(1)/design.json.new
	@mv build/$(1)/design.json.new build/$(1)/src/design.json
	@echo "$(1): sources ready"
endef

$(eval $(call eco_copy,eco1))
$(eval $(call eco_copy,eco2))
$(eval $(call eco_copy,eco3))

eco-sources: build/eco1/src/design.json build/eco2/src/design.json build/eco3/src/design.json

# Check each revision's model and its case files against the generator
eco-model-test: eco-sources
	@for revision in eco1 eco2 eco3; do \
	  echo "eco-model-test: $$revision"; \
	  (cd build/$$revision/src && python3 model/test_model.py) > build/$$revision/model_test.log 2>&1 \
	    || { tail -n 30 build/$$revision/model_test.log; echo "eco-model-test: $$revision FAILED"; exit 1; }; \
	  grep '^test_model:' build/$$revision/model_test.log; \
	done

# Bench of each revision, as CI runs it
eco-bench: eco-model-test
	signoff run signoff/salp_pfb_eco1.toml -j $(ECO_CORES) --only lock,design,bench --out build/eco1/signoff_bench
	signoff run signoff/salp_pfb_eco2.toml -j $(ECO_CORES) --only lock,design,bench --out build/eco2/signoff_bench
	signoff run signoff/salp_pfb_eco3.toml -j $(ECO_CORES) --only lock,design,bench --out build/eco3/signoff_bench

# The mutant bar on each revision
eco-mutants: eco-model-test
	signoff run signoff/salp_pfb_eco1.toml -j $(ECO_CORES) --only lock,design,bench,mutants --out build/eco1/signoff_mutants
	signoff run signoff/salp_pfb_eco2.toml -j $(ECO_CORES) --only lock,design,bench,mutants --out build/eco2/signoff_mutants
	signoff run signoff/salp_pfb_eco3.toml -j $(ECO_CORES) --only lock,design,bench,mutants --out build/eco3/signoff_mutants
