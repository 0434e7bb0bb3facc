# LOGIC POWER
# The logic's power over the workload window: eight tiles at tile 0's power,
# eight at tile 8's and the top's own cells, with every SRAM term apart, from
# the power runs of the recovered levels. Sign-off's own runs give tile 0
# and the top over the window; the Gram part, the idle tail and tile 8 run
# here, three at a time. The figure must lie at least 10% below release
# 1.3's, measured the same way (runs/reports/power).
SIGNOFF_OUT ?= build/signoff
POWER := build/power$(G)
POWER_BASELINE := runs/reports/power/baseline_1.3_$(GRADE).json
POWER_SAVING := 10
power_run = signoff run signoff/$(1).toml --only power -j 1 --out $(2)/$(3) $(4) > $(2)/$(3).log 2>&1 \
  || echo "$(3): exit $$?, see $(2)/$(3).log" >> $(2)/failed.txt

.PHONY: power-report
power-report: $(SIGNOFF_OUT)/vdsp_tile$(G)_eco/report.json $(SIGNOFF_OUT)/vdsp_cluster$(G)_eco/report.json
	rm -rf $(POWER)
	mkdir -p $(POWER)
	$(call power_run,vdsp_tile$(G)_eco,$(POWER),tile8,-D power_tile=_8) & \
	$(call power_run,vdsp_tile$(G)_eco,$(POWER),tile0_gram,-D power_window=gram) & \
	$(call power_run,vdsp_tile$(G)_eco,$(POWER),tile8_gram,-D power_tile=_8 -D power_window=gram) & \
	wait
	$(call power_run,vdsp_cluster$(G)_eco,$(POWER),top_gram,-D power_window=gram) & \
	$(call power_run,vdsp_tile$(G)_eco,$(POWER),tile0_tail,-D power_window=tail) & \
	$(call power_run,vdsp_tile$(G)_eco,$(POWER),tile8_tail,-D power_tile=_8 -D power_window=tail) & \
	wait
	$(call power_run,vdsp_cluster$(G)_eco,$(POWER),top_tail,-D power_window=tail)
	test ! -f $(POWER)/failed.txt || { cat $(POWER)/failed.txt; exit 1; }
	python3 checks/power_profile.py --label "release 1.4 ($(GRADE))" \
	  --tile0 $(SIGNOFF_OUT)/vdsp_tile$(G)_eco --tile8 $(POWER)/tile8 --top $(SIGNOFF_OUT)/vdsp_cluster$(G)_eco \
	  --gram-tile0 $(POWER)/tile0_gram --gram-tile8 $(POWER)/tile8_gram --gram-top $(POWER)/top_gram \
	  --tail-tile0 $(POWER)/tile0_tail --tail-tile8 $(POWER)/tile8_tail --tail-top $(POWER)/top_tail \
	  --baseline $(POWER_BASELINE) --saving $(POWER_SAVING) --json $(POWER)/profile.json > $(POWER)/profile.txt; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(POWER)/profile.txt; exit $$status

# RELEASE 1.3 BASELINE
# Release 1.3 measured the same way: a checkout of its commit beside this
# one, with the windows and tile 8's power run patched in, builds its
# recovered tile and its top and runs the nine power runs of each grade.
# Its figures must match the committed baselines. The fast top reads its
# tiles' power from the tile's own run, which tile 0's power run stands for.
# Outside CI; about an hour.
BASELINE_COMMIT := b1d1027
BASELINE := build/baseline_1.3
BASELINE_PATCH := signoff/power/baseline_1.3.patch
.PHONY: power-baseline power-baseline-grade
power-baseline:
	rm -rf $(BASELINE)
	git worktree prune
	mkdir -p $(BASELINE)/build
	git worktree add --detach $(BASELINE)/source $(BASELINE_COMMIT)
	ln -s $(CURDIR)/$(BASELINE)/build $(BASELINE)/source/build
	patch -p1 --batch --fuzz=0 -d $(BASELINE)/source -i $(CURDIR)/$(BASELINE_PATCH)
	for window in signoff/power/*.toml; do cmp $$window $(BASELINE)/source/$$window || exit 1; done
	$(MAKE) -C $(BASELINE)/source saturation-copy
	$(MAKE) power-baseline-grade GRADE=standard > $(BASELINE)/standard.log 2>&1 & standard=$$!; \
	$(MAKE) power-baseline-grade GRADE=fast > $(BASELINE)/fast.log 2>&1 & fast=$$!; \
	standard_status=0; wait $$standard || standard_status=$$?; \
	fast_status=0; wait $$fast || fast_status=$$?; \
	grep -h -E '^(PASS|FAIL)' $(BASELINE)/standard.log $(BASELINE)/fast.log; \
	test $$standard_status -eq 0 && test $$fast_status -eq 0

power-baseline-grade:
	$(MAKE) -C $(BASELINE)/source vdsp_tile-eco vdsp_tile-eco-views vdsp_cluster-saturation
	rm -rf $(BASELINE)/build/power$(G)
	mkdir -p $(BASELINE)/build/power$(G)
	cd $(BASELINE)/source && for set in "tile0 " "tile8 -D power_tile=_8"; do \
	  for window in workload gram tail; do \
	    name=$${set%% *}_$$window; \
	    { $(call power_run,vdsp_tile$(G)_eco,build/power$(G),$$name,$${set#* } -D power_window=$$window); } & \
	  done; \
	  wait; \
	done
	rm -rf $(BASELINE)/build/signoff/vdsp_tile$(G)_eco
	mkdir -p $(BASELINE)/build/signoff
	cp -r $(BASELINE)/build/power$(G)/tile0_workload $(BASELINE)/build/signoff/vdsp_tile$(G)_eco
	cd $(BASELINE)/source && for window in workload gram tail; do \
	  { $(call power_run,vdsp_cluster$(G)_saturation,build/power$(G),top_$$window,-D power_window=$$window); } & \
	done; \
	wait
	test ! -f $(BASELINE)/build/power$(G)/failed.txt || { cat $(BASELINE)/build/power$(G)/failed.txt; exit 1; }
	cd $(BASELINE)/source && python3 $(CURDIR)/checks/power_profile.py --label "release 1.3 ($(GRADE))" \
	  $(foreach level,tile0 tile8 top,--$(level) build/power$(G)/$(level)_workload \
	    --gram-$(level) build/power$(G)/$(level)_gram --tail-$(level) build/power$(G)/$(level)_tail) \
	  --json $(CURDIR)/$(BASELINE)/build/power$(G)/profile.json > $(CURDIR)/$(BASELINE)/build/power$(G)/profile.txt
	python3 -c 'import json, sys; \
	  built, committed = (json.load(open(path))["workload"]["figure"]["logic_mw"] for path in sys.argv[1:]); \
	  same = abs(built - committed) <= 1e-6 * committed; \
	  print(("PASS" if same else "FAIL") + f" release 1.3 logic figure {built:.3f} mW, committed {committed:.3f} mW"); \
	  sys.exit(0 if same else 1)' $(BASELINE)/build/power$(G)/profile.json $(POWER_BASELINE)
