# SYMMETRIC SATURATION COPY
# The RTL, model and testbench stay frozen at release 1.2. Release 1.3's
# change lives in the patches beside this file, which are applied to a copy
# under build/. The case files of the copy are written again by the patched
# model, so its testbench checks every case against release 1.3's output.
SAT_COPY := build/saturation
SAT_STAGING := build/saturation_staging$(G)
SAT_PATCHES := $(sort $(wildcard eco/saturation/*.patch))
SAT_SOURCES := $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.sv) tests/gen_cases.py

# Same files and order as CLUSTER_RTL
SAT_CLUSTER_RTL = $(addprefix $(SAT_COPY)/,$(CLUSTER_RTL))

# $(call sat_patch,FOLDER,PATCH[,OPTIONS]) applies one patch and fails on
# any hunk that needs an offset or fuzz, since such a hunk may have landed
# on the wrong line
sat_patch = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch $(3) -d $(1) -i $(CURDIR)/$(2) \
  > $(1)/patch.log 2>&1 && ! grep -q -i -e hunk -e offset -e fuzz $(1)/patch.log \
  || { echo "$(2) does not apply cleanly to $(1):"; cat $(1)/patch.log; exit 1; }

# $(call sat_digest,FOLDER) hashes every file of the copy but its stamp
sat_digest = (cd $(1) && find . -type f ! -name copy.sum ! -name patch.log ! -path '*/__pycache__/*' \
  | LC_ALL=C sort | xargs sha256sum) | sha256sum

.PHONY: saturation-copy saturation-frozen-bench
saturation-copy: $(SAT_COPY)/copy.sum

# The copy is made afresh in a staging folder every time and replaces the
# old one only when its content differs, so its files keep their dates
# while nothing changes.
$(SAT_COPY)/copy.sum: $(SAT_SOURCES) $(SAT_PATCHES) eco/saturation/saturation.mk FORCE
	rm -rf $(SAT_STAGING)
	mkdir -p $(SAT_STAGING)/tests
	cp -r rtl model tb $(SAT_STAGING)/
	cp tests/gen_cases.py $(SAT_STAGING)/tests/
	$(foreach patch,$(SAT_PATCHES),$(call sat_patch,$(SAT_STAGING),$(patch));)
	rm $(SAT_STAGING)/patch.log
	PYTHONDONTWRITEBYTECODE=1 python3 $(SAT_STAGING)/tests/gen_cases.py > /dev/null
	$(call sat_digest,$(SAT_STAGING)) > $(SAT_STAGING)/copy.sum
	if cmp -s $(SAT_STAGING)/copy.sum $@; then \
	  rm -rf $(SAT_STAGING); \
	else \
	  rm -rf $(SAT_COPY) && mv $(SAT_STAGING) $(SAT_COPY); \
	fi
	@echo "saturation copy: $$(cut -c1-16 $@), $$(ls $(SAT_COPY)/tests/cases | wc -l) case files"

# Rules that read the copy's RTL get it through the stamp
$(SAT_CLUSTER_RTL): $(SAT_COPY)/copy.sum ;

# MODEL TESTS
# The model's own tests, patched to release 1.3's output range, must pass on
# the patched model and fail on release 1.2's model. Both run in folders of
# their own, so the copy gains no cache files.
SAT_MODEL_TESTS := build/saturation_model_tests
.PHONY: saturation-model-tests
saturation-model-tests: $(SAT_COPY)/copy.sum
	rm -rf $(SAT_MODEL_TESTS)
	mkdir -p $(SAT_MODEL_TESTS)/patched $(SAT_MODEL_TESTS)/frozen
	cp $(SAT_COPY)/model/*.py $(SAT_MODEL_TESTS)/patched/
	cp $(SAT_COPY)/model/test_vdsp_model.py model/vdsp_model.py $(SAT_MODEL_TESTS)/frozen/
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(SAT_MODEL_TESTS)/patched
	status=0; PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(SAT_MODEL_TESTS)/frozen \
	  > $(SAT_MODEL_TESTS)/frozen.log 2>&1 || status=$$?; \
	tail -1 $(SAT_MODEL_TESTS)/frozen.log; \
	if [ $$status -ne 1 ]; then echo "the patched model tests did not fail on release 1.2's model (exit $$status)"; exit 1; fi

# FROZEN RTL AGAINST THE PATCHED BENCH
# The patched copy's testbench and cases run on release 1.2's RTL, which
# must fail: the directed cases carry 0x8000 in every part. The copy takes
# the RTL patch back out, and the design description and sign-off
# configuration are the patched ones pointed at it.
SAT_FROZEN := build/saturation_frozen
SAT_FROZEN_OUT = $(SIGNOFF_OUT)/satf_frozen_rtl
saturation-frozen-bench: $(SAT_COPY)/copy.sum
	rm -rf $(SAT_FROZEN)
	cp -r $(SAT_COPY) $(SAT_FROZEN)
	$(call sat_patch,$(SAT_FROZEN),eco/saturation/rtl.patch,--reverse)
	cmp rtl/vdsp_collect.sv $(SAT_FROZEN)/rtl/vdsp_collect.sv
	sed 's|build/saturation/|$(SAT_FROZEN)/|g' designs/vdsp_cluster_saturation.json > $(SAT_FROZEN)/design.json
	sed -e 's|^design = .*|design = "$(SAT_FROZEN)/design.json"|' -e 's|^name = .*|name = "satf_frozen_rtl"|' \
	  signoff/vdsp_cluster_saturation.toml > $(SAT_FROZEN)/signoff.toml
	status=0; signoff run $(SAT_FROZEN)/signoff.toml --only design,bench -j 4 --out $(SAT_FROZEN_OUT) \
	  > $(SAT_FROZEN)/signoff.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' $(SAT_FROZEN)/signoff.log; \
	if [ $$status -eq 0 ]; then echo "the patched bench passed on the frozen RTL"; exit 1; fi; \
	for log in $(SAT_FROZEN_OUT)/bench/run.*.log; do \
	  grep -H -m1 -B3 'BENCH FAIL' $$log || true; \
	done; \
	grep -q 'BENCH FAIL: output beat [0-9]* differs from the case file' \
	  $(SAT_FROZEN_OUT)/bench/run.test=saturation,*.log \
	  || { echo "the frozen RTL did not fail the saturation run on an output beat"; exit 1; }

# DETECT MUTANTS
# The sign-off draw seldom lands in the detect, so hand-made mutants of it
# must each fail the saturation run: every bit of the constant inverted,
# each bit but bit 0 left out of the compare, either end of the loop cut,
# the OR made an AND, the compare inverted and the next part compared.
.PHONY: saturation-detect-mutants
saturation-detect-mutants: $(SAT_COPY)/copy.sum
	python3 eco/saturation/detect_mutants.py --copy $(SAT_COPY) --out build/saturation_mutants --threads 4
