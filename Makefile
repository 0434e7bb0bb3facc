SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# Each step takes its own pinned count of threads: steps run one at a time.
.NOTPARALLEL:

include tools/flow.mk

# SPEED GRADE
# GRADE=standard (1,105.92 MHz, the default) or GRADE=fast (1,228.8 MHz).
# Both grades build the same RTL into the same outlines, pins, grid and
# floorplan; each has its own period and port budgets (its functional
# constraints and common sign-off file), its own Vt use and repair settings
# (flow/common/grade.tcl) and its own build folders, which carry the suffix
# G. The fast grade's period-bound files are written by flow/common/grades.py
# from the standard grade's.
GRADE ?= standard
ifeq ($(GRADE),standard)
G :=
else ifeq ($(GRADE),fast)
G := _fast
else
$(error GRADE is standard or fast, not '$(GRADE)')
endif
export GRADE

.PHONY: all ci-flow FORCE
all: vdsp_tile

# KIT
# ASAP7 from the open flow's platform, read where it lies
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(1)_1x_220121a.lef
KIT_SLOW_LIBS = $(foreach group,AO_$(1)VT_SS_nldm_211120.lib.gz INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
  OA_$(1)VT_SS_nldm_211120.lib.gz SEQ_$(1)VT_SS_nldm_220123.lib SIMPLE_$(1)VT_SS_nldm_211120.lib.gz, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))
export PLATFORM_DIR

# SYNTHESIS SETTINGS
# Slow corner, LVT and RVT; the first flavour named gives the flops. SLVT
# waits for timing repair. DFFHQx4 has no scan twin, the x1p and xp cells
# crowd the pins, and clock gates come from the RTL alone.
SYNTH_VTS := L R
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),$(call KIT_SLOW_LIBS,$(vt)))
SYNTH_LEFS := $(KIT_LEF) $(foreach vt,$(SYNTH_VTS),$(call KIT_CELL_LEF,$(vt)))
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DH* DL* \
  $(foreach vt,$(wordlist 2,9,$(SYNTH_VTS)),DFF*_ASAP7_75t_$(vt))

# CONTENT STAMPS
# A stage is redone when the content of its inputs or settings changes,
# not their dates, since a checkout dates every file anew. Each stage's
# target depends on a stamp that holds a hash of its inputs, and the stamp
# is rewritten only when that hash changes.
# $(call stamp,FILES,VARIABLES)
stamp = mkdir -p $(@D) && { $(foreach variable,$(2),echo '$(variable)=$($(variable))';) sha256sum $(1); } \
  | sha256sum > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }
FORCE:

# $(call timed,NAME) COMMAND runs the command and appends its wall time to
# the level's logs/times.txt
timed = bash -c 'SECONDS=0; "$$@"; status=$$?; echo "$(1) $$SECONDS s" >> $(@D)/logs/times.txt; exit $$status' timed

# VDSP_TILE
TILE := build/vdsp_tile$(G)
TILE_RTL := rtl/vdsp_pkg.sv rtl/vdsp_clock_gate.sv rtl/vdsp_regbank.sv rtl/vdsp_cmac.sv \
  rtl/vdsp_round_saturate.sv rtl/vdsp_result_buffer.sv rtl/vdsp_tile.sv
TILE_FUNC_SDC := constraints/vdsp_tile$(G)_func.sdc
TILE_SHIFT_SDC := constraints/vdsp_tile_shift.sdc
TILE_DRIVERS_SDC := constraints/vdsp_tile_drivers.sdc
TILE_PNR_INPUTS := flow/vdsp_tile/setup.tcl flow/common/grade.tcl flow/common/scan.tcl flow/common/reports.tcl \
  flow/common/spares.tcl \
  $(PNR_SETTINGS) $(TILE_FUNC_SDC) $(TILE_DRIVERS_SDC)
TILE_STAGES := synth floorplan scan spares gpl stitch place clock grt route finish
TILE_CORNERS := slow fast

.PHONY: vdsp_tile $(addprefix vdsp_tile-,$(TILE_STAGES) shift gds views picture final signoff clean)
vdsp_tile: vdsp_tile-shift vdsp_tile-final vdsp_tile-picture

vdsp_tile-clean:
	rm -rf $(TILE) $(TILE_ECO)

vdsp_tile-synth: $(TILE)/synth.v
$(TILE)/stamps/synth.sum: $(TILE_RTL) $(SYNTH_SCRIPT) $(TILE_FUNC_SDC) $(TILE_DRIVERS_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),SYNTH_RUN SYNTH_LIBS SYNTH_LEFS SYNTH_DONT_USE)
$(TILE)/synth.v: $(TILE)/stamps/synth.sum
	@mkdir -p $(@D)/logs $(@D)/reports
	SYNTH_TOP=vdsp_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC="$(TILE_FUNC_SDC) $(TILE_DRIVERS_SDC)" \
	SYNTH_REPORTS=$(@D)/reports SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages \
	$(call timed,synth) $(SYNTH_RUN) 2>&1 | tee $(@D)/logs/synth.log

# Layout stages, each from the database of the one before: floorplan,
# scan flop swap, first global placement, scan chains by place, detailed
# placement with timing repair, clock tree with repair, global route with
# repair, detailed route, and fill. Each writes OUTPUT.odb with OUTPUT.def
# beside it, reports/*_figures.txt and other reports, and logs/STAGE.log.
# $(call tile_stage,STAGE,INPUT[,OUTPUT]), OUTPUT the stage's name unless
# given
define tile_stage
vdsp_tile-$(1): $(TILE)/$(or $(3),$(1)).odb
$(TILE)/stamps/$(1).sum: $(2) flow/vdsp_tile/$(1).tcl $(TILE_PNR_INPUTS) FORCE
	@$$(call stamp,$$(filter-out FORCE,$$^),PNR_RUN PLATFORM_DIR TILE_CORNERS)
$(TILE)/$(or $(3),$(1)).odb: $(TILE)/stamps/$(1).sum
	@mkdir -p $$(@D)/logs $$(@D)/reports
	STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ REPORTS_DIR=$$(@D)/reports TILE_CORNERS="$(TILE_CORNERS)" \
	TILE_SDC="$(TILE_FUNC_SDC) $(TILE_DRIVERS_SDC)" \
	$$(call timed,$(1)) $$(PNR_RUN) flow/vdsp_tile/$(1).tcl 2>&1 | tee $$(@D)/logs/$(1).log
endef
$(eval $(call tile_stage,floorplan,$(TILE)/synth.v))
$(eval $(call tile_stage,scan,$(TILE)/floorplan.odb))
$(eval $(call tile_stage,spares,$(TILE)/scan.odb))
$(eval $(call tile_stage,gpl,$(TILE)/spares.odb))
$(eval $(call tile_stage,stitch,$(TILE)/gpl.odb))
$(eval $(call tile_stage,place,$(TILE)/stitch.odb))
$(eval $(call tile_stage,clock,$(TILE)/place.odb))
$(eval $(call tile_stage,grt,$(TILE)/clock.odb))
$(eval $(call tile_stage,route,$(TILE)/grt.odb))
$(eval $(call tile_stage,finish,$(TILE)/route.odb,final))

# The sign-off configuration's feed points follow the tile's M6 supply
# pins. Rewrite them whenever the outline changes, and commit the result.
.PHONY: vdsp_tile-feeds
vdsp_tile-feeds: $(TILE)/final.odb
	python3 flow/vdsp_tile/feeds.py $(TILE)/final.def signoff/vdsp_tile.shared.toml

# Layout of the routed tile: the kit's cell layouts merged with the final
# DEF
vdsp_tile-gds: $(TILE)/final.gds
$(TILE)/stamps/gds.sum: $(TILE)/final.odb flow/vdsp_tile/gds.py FORCE
	@$(call stamp,$(filter-out FORCE,$^),GDS_RUN PLATFORM_DIR)
$(TILE)/final.gds: $(TILE)/stamps/gds.sum
	GDS_DEF=$(TILE)/final.def GDS_OUTPUT=$@ GDS_TOP=vdsp_tile $(call timed,gds) $(GDS_RUN) flow/vdsp_tile/gds.py 2>&1 | tee $(TILE)/logs/gds.log

# Shift mode timing of the placed tile
vdsp_tile-shift: $(TILE)/reports/shift_figures.txt
$(TILE)/stamps/shift.sum: $(TILE)/place.odb flow/vdsp_tile/shift.tcl $(TILE_PNR_INPUTS) $(TILE_SHIFT_SDC) FORCE
	@$(call stamp,$(filter-out FORCE,$^),PNR_RUN PLATFORM_DIR TILE_CORNERS)
$(TILE)/reports/shift_figures.txt: $(TILE)/stamps/shift.sum
	STAGE_INPUT=$(TILE)/place.odb REPORTS_DIR=$(@D) TILE_CORNERS="$(TILE_CORNERS)" \
	TILE_SDC="$(TILE_SHIFT_SDC) $(TILE_DRIVERS_SDC)" \
	$(PNR_RUN) flow/vdsp_tile/shift.tcl 2>&1 | tee $(TILE)/logs/shift.log

# Hand-off views of the routed tile: abstract, Liberty and SPEF at each
# corner, netlist and constraints. One session a corner, on its own
# extraction, without the driving cells.
TILE_VIEWS := $(TILE)/views/vdsp_tile.lef $(TILE)/views/vdsp_tile_ss.lib $(TILE)/views/vdsp_tile_tt.lib \
  $(TILE)/views/vdsp_tile_ff.lib $(TILE)/views/vdsp_tile.v $(TILE)/views/vdsp_tile.sdc \
  $(TILE)/views/vdsp_tile_ss.spef $(TILE)/views/vdsp_tile_tt.spef $(TILE)/views/vdsp_tile_ff.spef
vdsp_tile-views: $(TILE_VIEWS)
TILE_VIEW_CORNERS := slow typical fast
$(TILE)/stamps/views.sum: $(TILE)/final.odb flow/vdsp_tile/views.tcl $(TILE_PNR_INPUTS) FORCE
	@$(call stamp,$(filter-out FORCE,$^),PNR_RUN PLATFORM_DIR TILE_VIEW_CORNERS)
$(TILE_VIEWS) &: $(TILE)/stamps/views.sum
	@mkdir -p $(TILE)/views
	for corner in $(TILE_VIEW_CORNERS); do \
	  STAGE_INPUT=$(TILE)/final.odb VIEWS_DIR=$(TILE)/views TILE_CORNERS=$$corner TILE_SDC="$(TILE_FUNC_SDC)" \
	  $(PNR_RUN) flow/vdsp_tile/views.tcl || exit 1; \
	done 2>&1 | tee $(TILE)/logs/views.log

# Pictures of the placed and the routed tile
vdsp_tile-picture: $(TILE)/place.png $(TILE)/final.png
.PRECIOUS: $(TILE)/stamps/picture_%.sum
$(TILE)/stamps/picture_%.sum: $(TILE)/%.odb flow/vdsp_tile/picture.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),PICTURE_RUN PLATFORM_DIR PICTURE_RESOLUTION)
$(TILE)/stamps/picture_place.sum $(TILE)/place.png: PICTURE_RESOLUTION := 0.05
$(TILE)/stamps/picture_final.sum $(TILE)/final.png: PICTURE_RESOLUTION := 0.1
$(TILE)/%.png: $(TILE)/stamps/picture_%.sum
	PICTURE_DEF=$(TILE)/$*.def PICTURE_FILE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	$(PICTURE_RUN) flow/vdsp_tile/picture.tcl 2>&1 | tee $(TILE)/logs/picture_$*.log

# LEAKAGE RECOVERY
# An ECO on the frozen, routed tile: cells swap to RVT by slack, and the
# layout keeps every wire. It has its own sign-off configuration.
TILE_ECO := build/vdsp_tile$(G)_eco
.PHONY: vdsp_tile-eco vdsp_tile-eco-signoff
vdsp_tile-eco: $(TILE_ECO)/final.gds
$(TILE_ECO)/stamps/leakage.sum: $(TILE)/final.odb flow/vdsp_tile/leakage.tcl flow/common/leakage.tcl $(TILE_PNR_INPUTS) FORCE
	@$(call stamp,$(filter-out FORCE,$^),PNR_RUN PLATFORM_DIR TILE_CORNERS)
$(TILE_ECO)/final.odb: $(TILE_ECO)/stamps/leakage.sum
	@mkdir -p $(@D)/logs $(@D)/reports
	STAGE_INPUT=$(TILE)/final.odb STAGE_SPEF=$(TILE)/final.spef STAGE_OUTPUT=$@ REPORTS_DIR=$(@D)/reports \
	TILE_CORNERS="$(TILE_CORNERS)" TILE_SDC="$(TILE_FUNC_SDC) $(TILE_DRIVERS_SDC)" \
	$(call timed,leakage) $(PNR_RUN) flow/vdsp_tile/leakage.tcl 2>&1 | tee $(@D)/logs/leakage.log
$(TILE_ECO)/stamps/gds.sum: $(TILE_ECO)/final.odb flow/vdsp_tile/gds.py FORCE
	@$(call stamp,$(filter-out FORCE,$^),GDS_RUN PLATFORM_DIR)
$(TILE_ECO)/final.gds: $(TILE_ECO)/stamps/gds.sum
	GDS_DEF=$(TILE_ECO)/final.def GDS_OUTPUT=$@ GDS_TOP=vdsp_tile $(call timed,gds) $(GDS_RUN) flow/vdsp_tile/gds.py 2>&1 | tee $(TILE_ECO)/logs/gds.log
# Views of the recovered tile, for the top's own recovery
TILE_ECO_VIEWS := $(TILE_ECO)/views/vdsp_tile.lef $(TILE_ECO)/views/vdsp_tile_ss.lib $(TILE_ECO)/views/vdsp_tile_tt.lib \
  $(TILE_ECO)/views/vdsp_tile_ff.lib $(TILE_ECO)/views/vdsp_tile.v $(TILE_ECO)/views/vdsp_tile.sdc \
  $(TILE_ECO)/views/vdsp_tile_ss.spef $(TILE_ECO)/views/vdsp_tile_tt.spef $(TILE_ECO)/views/vdsp_tile_ff.spef
.PHONY: vdsp_tile-eco-views
vdsp_tile-eco-views: $(TILE_ECO_VIEWS)
$(TILE_ECO)/stamps/views.sum: $(TILE_ECO)/final.odb flow/vdsp_tile/views.tcl $(TILE_PNR_INPUTS) FORCE
	@$(call stamp,$(filter-out FORCE,$^),PNR_RUN PLATFORM_DIR TILE_VIEW_CORNERS)
$(TILE_ECO_VIEWS) &: $(TILE_ECO)/stamps/views.sum
	@mkdir -p $(TILE_ECO)/views
	for corner in $(TILE_VIEW_CORNERS); do \
	  STAGE_INPUT=$(TILE_ECO)/final.odb VIEWS_DIR=$(TILE_ECO)/views TILE_CORNERS=$$corner TILE_SDC="$(TILE_FUNC_SDC)" \
	  $(PNR_RUN) flow/vdsp_tile/views.tcl || exit 1; \
	done 2>&1 | tee $(TILE_ECO)/logs/views.log

vdsp_tile-eco-signoff: vdsp_tile-eco
	$(signoff_guard)
	signoff run signoff/vdsp_tile$(G)_eco.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT)/vdsp_tile$(G)_eco

# From a clean build to the layout, its views and its picture
vdsp_tile-final: vdsp_tile-gds vdsp_tile-views $(TILE)/final.png

# SIGN-OFF
# At most two whole runs at once on the machine, one a grade: two others
# that are going, without --only or --early, stop this one before it
# starts. Two top-level runs took some 26 GB together.
signoff_guard = @if [ $$(pgrep -af '[s]ignoff run' | grep -v -e '--only' -e '--early' | wc -l) -ge 2 ]; then \
  echo "two whole sign-off runs are going: wait for one"; exit 1; fi
vdsp_tile-signoff: vdsp_tile-final
	$(signoff_guard)
	signoff run signoff/vdsp_tile$(G).toml --out $(SIGNOFF_OUT)/vdsp_tile$(G)

# CI
# The tile through its first global placement; fails on an unconstrained
# endpoint, a constraint that matches nothing, a macro or fixed cell out of
# place, or a supply pin off the grid.
ci-flow: $(TILE)/gpl.odb
	$(FLOW_CHECK) $(foreach stage,floorplan scan spares gpl,$(TILE)/reports/$(stage)_figures.txt) \
	  -- $(foreach stage,synth floorplan scan spares gpl,$(TILE)/logs/$(stage).log)

# NETLIST AND EQUIVALENCE
# The stitched netlist is proved equal to the RTL with scan held off,
# guided by the inner stages of its synthesis
TILE_EQ_LIBS := $(call KIT_SLOW_LIBS,L) $(call KIT_SLOW_LIBS,R)
.PHONY: vdsp_tile-equiv
$(TILE)/stitch.v: $(TILE)/stitch.odb flow/common/netlist.tcl
	STAGE_INPUT=$< NETLIST_OUTPUT=$@ $(PNR_RUN) flow/common/netlist.tcl > $(TILE)/logs/netlist.log 2>&1
vdsp_tile-equiv: $(TILE)/stitch.v
	tools/equiv.sh vdsp_tile $< $(TILE)/equiv $(TILE)/stages $(TILE_EQ_LIBS) -- $(TILE_RTL)

# FLOORPLAN AND SCAN TARGETS
# The starting utilization is judged once the scan flops are in, since the
# core was sized for them, with the spare cells counted beside it.
FLOORPLAN_CHECK := python3 checks/floorplan_scan.py
KIT_LEFS := --lef $(KIT_LEF) --lef $(call KIT_CELL_LEF,R) --lef $(call KIT_CELL_LEF,L) --lef $(call KIT_CELL_LEF,SL)
.PHONY: vdsp_tile-check vdsp_cluster-check
vdsp_tile-check: $(TILE)/spares.odb $(TILE)/stitch.odb
	$(FLOORPLAN_CHECK) vdsp_tile $(TILE)/spares.def --utilization --setup flow/vdsp_tile/setup.tcl $(KIT_LEFS)
	$(FLOORPLAN_CHECK) vdsp_tile $(TILE)/stitch.def --chains --spares --setup flow/vdsp_tile/setup.tcl $(KIT_LEFS)

# VDSP_CLUSTER
-include flow/vdsp_cluster/cluster.mk
-include checks/checks.mk
-include checks/power.mk
-include flow/handoff.mk

vdsp_cluster-check: $(CLUSTER)/place.odb $(TILE)/stitch.odb
	$(FLOORPLAN_CHECK) vdsp_cluster $(CLUSTER)/place.def --chains --spares --setup flow/vdsp_cluster/setup.tcl \
	  --tile-chains $$($(FLOORPLAN_CHECK) vdsp_tile $(TILE)/stitch.def --chains --setup flow/vdsp_tile/setup.tcl \
	    $(KIT_LEFS) | sed -n 's/^chains //p' | tr ' ' ',') \
	  $(KIT_LEFS) --lef $(SRAM_LEF) --lef $(TILE_VIEW_LEF)

# CONTINUOUS INTEGRATION
# After the model's tests, the bench with coverage and mutants runs beside
# the tile's flow through placement and scan stitching, the floorplan check
# and the equivalence proof; the early sign-off of both levels then needs the
# tile's routed views, so the tile is laid out to them too.
SIGNOFF_OUT := build/signoff
.PHONY: ci ci-model ci-function ci-early ci-selftest
ci: ci-model
	mkdir -p build; \
	$(MAKE) ci-function > build/ci-function.log 2>&1 & function=$$!; \
	flow=0; $(MAKE) ci-flow vdsp_tile-check vdsp_tile-equiv ci-selftest ci-early || flow=$$?; \
	function_status=0; wait $$function || function_status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF|figures|        )' build/ci-function.log; \
	echo "flow and checks: exit $$flow; bench and mutants: exit $$function_status"; \
	test $$flow -eq 0 && test $$function_status -eq 0

ci-model:
	python3 -m pytest -q model
	python3 tests/gen_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)" || { git status --short -- tests/cases; exit 1; }
	python3 flow/common/grades.py --check
	python3 checks/power_window.py --check
	python3 checks/power_profile.py --selftest
	python3 checks/leakage_bar.py --selftest

# The tile's bench runs beside the cluster's, whose mutants take longest
ci-function:
	mkdir -p build; \
	signoff run signoff/vdsp_tile.toml --only lock,design,bench -j 2 --out $(SIGNOFF_OUT)/ci_tile \
	  > build/ci-function-tile.log 2>&1 & tile=$$!; \
	cluster_status=0; \
	signoff run signoff/vdsp_cluster.toml --only lock,design,bench,coverage,mutants -j 7 --out $(SIGNOFF_OUT)/ci_cluster \
	  || cluster_status=$$?; \
	tile_status=0; wait $$tile || tile_status=$$?; \
	cat build/ci-function-tile.log; \
	echo "cluster bench: exit $$cluster_status; tile bench: exit $$tile_status"; \
	test $$cluster_status -eq 0 && test $$tile_status -eq 0

# Each grade's early sign-off: the fast grade's after the standard one's
ci-early: $(TILE)/stitch.odb $(TILE_VIEWS) $(CLUSTER)/synth.v
	signoff run signoff/vdsp_tile$(G).toml --early $(TILE)/stitch.def --out $(SIGNOFF_OUT)/ci_tile$(G)_early
	signoff run signoff/vdsp_cluster$(G).toml --early $(CLUSTER)/synth.v --out $(SIGNOFF_OUT)/ci_cluster$(G)_early
	$(if $(G),,$(MAKE) GRADE=fast ci-early)

# The flow check must fail on the stitched tile with one scan output
# left without its delay (exactly one unconstrained endpoint). The views'
# pin check must pass on the tile's views and fail on a view whose scan_en
# has no setup or hold. The floorplan check must fail on a pin moved off
# its layer, on a tile without spare cells and on one with a group
# missing. The view's leakage writer must pass on a good summary and fail
# on a view without leakage, on a view of another corner and on a figure
# that differs.
ci-selftest: $(TILE)/stitch.odb $(TILE_VIEWS)
	mkdir -p build/flow/one_unconstrained
	sed 's/{scan_out\[\*\]}/{scan_out[1]}/' $(TILE_FUNC_SDC) > build/flow/one_unconstrained.sdc
	STAGE_INPUT=$(TILE)/stitch.odb STAGE_NAME=stitch REPORTS_DIR=build/flow/one_unconstrained TILE_CORNERS="$(TILE_CORNERS)" \
	TILE_SDC="build/flow/one_unconstrained.sdc $(TILE_DRIVERS_SDC)" \
	$(PNR_RUN) flow/vdsp_tile/stage_reports.tcl > build/flow/one_unconstrained.log 2>&1
	! $(FLOW_CHECK) build/flow/one_unconstrained/stitch_figures.txt -- build/flow/one_unconstrained.log \
	  > build/flow/one_unconstrained_check.log
	grep -x 'FAIL build/flow/one_unconstrained/stitch_figures.txt: unconstrained_endpoints 1' \
	  build/flow/one_unconstrained_check.log
	python3 checks/view_pins.py --require scan_en $(foreach corner,ss tt ff,$(TILE)/views/vdsp_tile_$(corner).lib)
	perl -0pe 's/(pin\("scan_en"\) \{[^{}]*?)\s*timing\(\) \{.*?\n    \}\n/$$1\n    }\n/s' \
	  $(TILE)/views/vdsp_tile_ss.lib > build/flow/scan_en_untimed.lib
	! python3 checks/view_pins.py --require scan_en build/flow/scan_en_untimed.lib > build/flow/scan_en_untimed.log
	grep -x 'FAIL build/flow/scan_en_untimed.lib: 1 of 173 inputs without setup or hold: scan_en (setup and hold)' \
	  build/flow/scan_en_untimed.log
	sed '0,/+ LAYER M4 /s//+ LAYER M3 /' $(TILE)/stitch.def > build/flow/bad_pin.def
	! $(FLOORPLAN_CHECK) vdsp_tile build/flow/bad_pin.def --setup flow/vdsp_tile/setup.tcl $(KIT_LEFS)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } !(inside && /^ *- spare_/)' \
	  $(TILE)/stitch.def > build/flow/no_spares.def
	! $(FLOORPLAN_CHECK) vdsp_tile build/flow/no_spares.def --spares --setup flow/vdsp_tile/setup.tcl $(KIT_LEFS) \
	  > build/flow/no_spares.log
	grep -x 'FAIL no spare cells' build/flow/no_spares.log
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } !(inside && /^ *- spare_r1c1_/)' \
	  $(TILE)/stitch.def > build/flow/group_missing.def
	! $(FLOORPLAN_CHECK) vdsp_tile build/flow/group_missing.def --spares --setup flow/vdsp_tile/setup.tcl $(KIT_LEFS) \
	  > build/flow/group_missing.log
	grep -x 'FAIL grid cells without a spare group (column, row): \[(1, 1)\]' build/flow/group_missing.log
	printf 'term hot_idle_mw tt_mw ff_mw\nlevel in all 0.055707 0.004856 0.003251\n' > build/flow/leakage.txt
	printf 'term hot_idle_mw tt_mw ff_mw\nlevel in all 0.055708 0.004856 0.003251\n' > build/flow/leakage_other.txt
	python3 flow/common/view_leakage.py write --lib $(TILE)/views/vdsp_tile_ss.lib --summary build/flow/leakage.txt \
	  --corner slow --output build/flow/leakage_ss.lib
	python3 flow/common/view_leakage.py check --lib build/flow/leakage_ss.lib --summary build/flow/leakage.txt --corner slow
	! python3 flow/common/view_leakage.py check --lib $(TILE)/views/vdsp_tile_ss.lib --summary build/flow/leakage.txt \
	  --corner slow
	! python3 flow/common/view_leakage.py write --lib $(TILE)/views/vdsp_tile_ss.lib --summary build/flow/leakage.txt \
	  --corner fast --output build/flow/leakage_wrong.lib
	! python3 flow/common/view_leakage.py check --lib build/flow/leakage_ss.lib --summary build/flow/leakage_other.txt \
	  --corner slow

# RELEASE SIGN-OFF
# Both grades side by side, each from a clean build to GDS, its whole
# sign-off runs, and the project's own checks on the routed layouts, then
# its hand-off set. The recovered levels, which are the accepted design,
# are judged against the release bars. Outside CI.
SIGNOFF_RELEASE ?=
.PHONY: signoff signoff-grade
signoff:
	mkdir -p build
	$(MAKE) signoff-grade GRADE=standard > build/signoff-standard.log 2>&1 & standard=$$!; \
	$(MAKE) signoff-grade GRADE=fast > build/signoff-fast.log 2>&1 & fast=$$!; \
	standard_status=0; wait $$standard || standard_status=$$?; \
	fast_status=0; wait $$fast || fast_status=$$?; \
	grep -h '^SIGNOFF' build/signoff-standard.log build/signoff-fast.log; \
	echo "standard grade: exit $$standard_status (build/signoff-standard.log); fast grade: exit $$fast_status (build/signoff-fast.log)"; \
	test $$standard_status -eq 0 && test $$fast_status -eq 0

signoff-grade:
	$(MAKE) vdsp_tile-clean vdsp_cluster-clean
	rm -rf $(CHECKS) $(HANDOFF) $(LEAKAGE) $(SRAM_PATHS) build/views/vdsp_tile$(G) build/views/vdsp_cluster$(G)
	$(MAKE) vdsp_tile-signoff
	$(MAKE) vdsp_cluster-signoff
	$(MAKE) vdsp_tile-eco-signoff SIGNOFF_RELEASE=--release
	$(MAKE) vdsp_cluster-eco-signoff SIGNOFF_RELEASE=--release
	$(MAKE) vdsp_tile-check vdsp_cluster-check check-scan-tile check-scan-cluster check-reset \
	  check-reset-netlist check-flat-timing check-flat-timing-eco check-vt check-vt-eco check-views
	$(MAKE) handoff leakage-report pictures-eco sram-paths readiness clock-report leakage-check power-report
