CLUSTER := build/vdsp_cluster$(G)
CLUSTER_STAGES := synth floorplan scan spares gpl stitch place clock grt route finish

# The top's own RTL: every file that the tile does not use, after the
# package and the clock gate, which both levels share.
CLUSTER_RTL := rtl/vdsp_pkg.sv rtl/vdsp_clock_gate.sv $(filter-out $(TILE_RTL),$(sort $(wildcard rtl/*.sv)))
CLUSTER_FUNC_SDC := constraints/vdsp_cluster$(G)_func.sdc
CLUSTER_SHIFT_SDC := constraints/vdsp_cluster_shift.sdc
CLUSTER_func_SDC = $(CLUSTER_FUNC_SDC)
CLUSTER_shift_SDC = $(CLUSTER_SHIFT_SDC)
CLUSTER_PNR_INPUTS := flow/vdsp_cluster/setup.tcl flow/common/scan.tcl flow/common/reports.tcl flow/common/arrivals.tcl \
  flow/common/spares.tcl \
  $(PNR_SETTINGS) $(CLUSTER_PNR_SETTINGS) $(CLUSTER_FUNC_SDC)

# MACROS
# The tile comes as its abstract, the SRAM from the kit.
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
TILE_VIEW_LEF := $(TILE)/views/vdsp_tile.lef
TILE_VIEW_SLOW := $(TILE)/views/vdsp_tile_ss.lib
TILE_VIEW_TYPICAL := $(TILE)/views/vdsp_tile_tt.lib
TILE_VIEW_FAST := $(TILE)/views/vdsp_tile_ff.lib
TILE_GDS := $(TILE)/final.gds
CLUSTER_MACRO_VIEWS = $(TILE_VIEW_LEF) $(TILE_VIEW_SLOW) $(TILE_VIEW_TYPICAL) $(TILE_VIEW_FAST) $(SRAM_LEF) $(SRAM_LIB)
CLUSTER_ENV = CLUSTER_CORNERS="slow fast" TILE_LEF=$(TILE_VIEW_LEF) TILE_LIB_SLOW=$(TILE_VIEW_SLOW) \
  TILE_LIB_TYPICAL=$(TILE_VIEW_TYPICAL) TILE_LIB_FAST=$(TILE_VIEW_FAST)

.PHONY: vdsp_cluster $(addprefix vdsp_cluster-,$(CLUSTER_STAGES) shift gds views picture final signoff clean)
vdsp_cluster: vdsp_cluster-shift vdsp_cluster-final

vdsp_cluster-clean:
	rm -rf $(CLUSTER) $(CLUSTER_ECO)

# SYNTHESIS
# The tile is a black box by its Liberty view and the SRAM by the kit's;
# macros' views come last, since the first library sets the time unit.
vdsp_cluster-synth: $(CLUSTER)/synth.v
$(CLUSTER)/stamps/synth.sum: $(CLUSTER_RTL) $(SYNTH_SCRIPT) $(CLUSTER_FUNC_SDC) $(CLUSTER_MACRO_VIEWS) FORCE
	@$(call stamp,$(filter-out FORCE,$^),SYNTH_RUN SYNTH_LIBS SYNTH_LEFS SYNTH_DONT_USE)
$(CLUSTER)/synth.v: $(CLUSTER)/stamps/synth.sum
	@mkdir -p $(@D)/logs $(@D)/reports
	SYNTH_TOP=vdsp_cluster SYNTH_RTL="$(CLUSTER_RTL)" SYNTH_LIBS="$(SYNTH_LIBS) $(SRAM_LIB) $(TILE_VIEW_SLOW)" \
	SYNTH_LEFS="$(SYNTH_LEFS) $(SRAM_LEF) $(TILE_VIEW_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC="$(CLUSTER_FUNC_SDC)" SYNTH_REPORTS=$(@D)/reports SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages \
	$(call timed,synth) $(SYNTH_RUN) 2>&1 | tee $(@D)/logs/synth.log

# LAYOUT STAGES
# Floorplan with macros, pins and power grid, scan flop swap, first global
# placement, scan chains by place, detailed placement with timing repair,
# clock tree with repair, global route with repair, fill and detailed
# route, and the hold repair on the extracted routes that ends in the final
# database with its DEF, netlist and SPEF. Each writes OUTPUT.odb with
# OUTPUT.def beside it, reports/STAGE_*.rpt, reports/STAGE_figures.txt and
# logs/STAGE.log.
# $(call cluster_stage,STAGE,INPUT[,EXTRA_INPUTS[,OUTPUT]]), OUTPUT the
# stage's name unless given
define cluster_stage
vdsp_cluster-$(1): $(CLUSTER)/$(or $(4),$(1)).odb
$(CLUSTER)/stamps/$(1).sum: $(2) flow/vdsp_cluster/$(1).tcl $(3) $(CLUSTER_PNR_INPUTS) $(CLUSTER_MACRO_VIEWS) FORCE
	@$$(call stamp,$$(filter-out FORCE,$$^),CLUSTER_PNR_RUN PLATFORM_DIR)
$(CLUSTER)/$(or $(4),$(1)).odb: $(CLUSTER)/stamps/$(1).sum
	@mkdir -p $$(@D)/logs $$(@D)/reports
	STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ REPORTS_DIR=$$(@D)/reports CLUSTER_SDC="$(CLUSTER_FUNC_SDC)" \
	$(CLUSTER_ENV) $$(call timed,$(1)) $$(CLUSTER_PNR_RUN) flow/vdsp_cluster/$(1).tcl 2>&1 | tee $$(@D)/logs/$(1).log
endef
$(eval $(call cluster_stage,floorplan,$(CLUSTER)/synth.v,flow/vdsp_cluster/pdn.tcl))
$(eval $(call cluster_stage,scan,$(CLUSTER)/floorplan.odb))
$(eval $(call cluster_stage,spares,$(CLUSTER)/scan.odb))
$(eval $(call cluster_stage,gpl,$(CLUSTER)/spares.odb))
$(eval $(call cluster_stage,stitch,$(CLUSTER)/gpl.odb))
$(eval $(call cluster_stage,place,$(CLUSTER)/stitch.odb))
$(eval $(call cluster_stage,clock,$(CLUSTER)/place.odb))
$(eval $(call cluster_stage,grt,$(CLUSTER)/clock.odb))
$(eval $(call cluster_stage,route,$(CLUSTER)/grt.odb))
$(eval $(call cluster_stage,finish,$(CLUSTER)/route.odb,,final))
$(CLUSTER)/final.def $(CLUSTER)/final.v $(CLUSTER)/final.spef: $(CLUSTER)/final.odb ;

# The sign-off configuration's bump sources follow the floorplan's M9
# straps. Rewrite them whenever the floorplan changes, and commit the result.
.PHONY: vdsp_cluster-bumps
vdsp_cluster-bumps: $(CLUSTER)/floorplan.odb
	python3 flow/vdsp_cluster/bumps.py $(CLUSTER)/floorplan.def signoff/vdsp_cluster.shared.toml

# Layout of the routed top: the kit's cell layouts and the tile's GDS merged
# with the final DEF. The kit has no layout of the SRAM, which stays a
# black box.
vdsp_cluster-gds: $(CLUSTER)/final.gds
$(CLUSTER)/stamps/gds.sum: $(CLUSTER)/final.def flow/vdsp_cluster/gds.py $(TILE_GDS) $(TILE_VIEW_LEF) $(SRAM_LEF) FORCE
	@$(call stamp,$(filter-out FORCE,$^),GDS_RUN PLATFORM_DIR)
$(CLUSTER)/final.gds: $(CLUSTER)/stamps/gds.sum
	GDS_DEF=$(CLUSTER)/final.def GDS_OUTPUT=$@ GDS_TOP=vdsp_cluster GDS_MACRO_LEFS="$(SRAM_LEF) $(TILE_VIEW_LEF)" \
	GDS_MACRO_GDS=$(TILE_GDS) GDS_BLACK_BOXES=fakeram_256x64 \
	$(call timed,gds) $(GDS_RUN) flow/vdsp_cluster/gds.py 2>&1 | tee $(CLUSTER)/logs/gds.log

# Hand-off views of the routed top: abstract and Liberty at each corner, one
# session a corner on the final extraction, without the driving cells;
# netlist, constraints and SPEF.
CLUSTER_VIEWS := $(CLUSTER)/views/vdsp_cluster.lef $(CLUSTER)/views/vdsp_cluster_ss.lib \
  $(CLUSTER)/views/vdsp_cluster_tt.lib $(CLUSTER)/views/vdsp_cluster_ff.lib $(CLUSTER)/views/vdsp_cluster.v \
  $(CLUSTER)/views/vdsp_cluster.sdc $(CLUSTER)/views/vdsp_cluster.spef
vdsp_cluster-views: $(CLUSTER_VIEWS)
$(CLUSTER)/stamps/views.sum: $(CLUSTER)/final.spef flow/vdsp_cluster/views.tcl $(CLUSTER_PNR_INPUTS) \
  $(CLUSTER_MACRO_VIEWS) FORCE
	@$(call stamp,$(filter-out FORCE,$^),CLUSTER_PNR_RUN PLATFORM_DIR)
$(CLUSTER_VIEWS) &: $(CLUSTER)/stamps/views.sum
	@mkdir -p $(CLUSTER)/views
	sed '/^set_driving_cell/d' $(CLUSTER_FUNC_SDC) > $(CLUSTER)/views/func_undriven.sdc
	cp $(CLUSTER)/final.spef $(CLUSTER)/views/vdsp_cluster.spef
	for corner in slow typical fast; do \
	  $(CLUSTER_ENV) CLUSTER_CORNERS=$$corner STAGE_INPUT=$(CLUSTER)/final.odb VIEWS_DIR=$(CLUSTER)/views \
	  CLUSTER_SDC=$(CLUSTER)/views/func_undriven.sdc CLUSTER_SPEF=$(CLUSTER)/final.spef \
	  $(CLUSTER_PNR_RUN) flow/vdsp_cluster/views.tcl || exit 1; \
	done 2>&1 | tee $(CLUSTER)/logs/views.log

# Shift mode timing of the placed top
vdsp_cluster-shift: $(CLUSTER)/reports/shift_figures.txt
$(CLUSTER)/stamps/shift.sum: $(CLUSTER)/place.odb flow/vdsp_cluster/shift.tcl $(CLUSTER_PNR_INPUTS) \
  $(CLUSTER_SHIFT_SDC) $(CLUSTER_MACRO_VIEWS) FORCE
	@$(call stamp,$(filter-out FORCE,$^),CLUSTER_PNR_RUN PLATFORM_DIR)
$(CLUSTER)/reports/shift_figures.txt: $(CLUSTER)/stamps/shift.sum
	STAGE_INPUT=$(CLUSTER)/place.odb REPORTS_DIR=$(@D) CLUSTER_SDC="$(CLUSTER_SHIFT_SDC)" $(CLUSTER_ENV) \
	$(CLUSTER_PNR_RUN) flow/vdsp_cluster/shift.tcl 2>&1 | tee $(CLUSTER)/logs/shift.log

# PICTURES
# The placed top and a small one of the routed top
vdsp_cluster-picture: $(CLUSTER)/place.png $(CLUSTER)/final.png
.PRECIOUS: $(CLUSTER)/stamps/picture_%.sum
$(CLUSTER)/stamps/picture_%.sum: $(CLUSTER)/%.odb flow/vdsp_cluster/picture.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),PICTURE_RUN PLATFORM_DIR PICTURE_RESOLUTION)
$(CLUSTER)/stamps/picture_place.sum $(CLUSTER)/place.png: PICTURE_RESOLUTION := 0.15
$(CLUSTER)/stamps/picture_final.sum $(CLUSTER)/final.png: PICTURE_RESOLUTION := 0.5
$(CLUSTER)/%.png: $(CLUSTER)/stamps/picture_%.sum
	PICTURE_DEF=$(CLUSTER)/$*.def PICTURE_FILE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) TILE_LEF=$(TILE_VIEW_LEF) \
	$(PICTURE_RUN) flow/vdsp_cluster/picture.tcl 2>&1 | tee $(CLUSTER)/logs/picture_$*.log

# FINAL AND SIGN-OFF
# The whole path to the GDS and the hand-off views, and the whole sign-off
# of the top, which reads the final DEF and GDS and the synthesized netlist.
vdsp_cluster-final: $(CLUSTER)/final.gds $(CLUSTER_VIEWS) $(CLUSTER)/final.png

vdsp_cluster-signoff: $(CLUSTER)/final.gds $(CLUSTER)/synth.v
	signoff run signoff/vdsp_cluster$(G).toml --out $(SIGNOFF_OUT)/vdsp_cluster$(G)

# LEAKAGE RECOVERY
# An ECO on the frozen, routed top with the recovered tile as its macro:
# the top's own cells swap to RVT by slack, and the layout keeps every wire.
CLUSTER_ECO := build/vdsp_cluster$(G)_eco
CLUSTER_ECO_ENV = CLUSTER_CORNERS="slow fast" TILE_LEF=$(TILE_ECO)/views/vdsp_tile.lef \
  TILE_LIB_SLOW=$(TILE_ECO)/views/vdsp_tile_ss.lib TILE_LIB_TYPICAL=$(TILE_ECO)/views/vdsp_tile_tt.lib \
  TILE_LIB_FAST=$(TILE_ECO)/views/vdsp_tile_ff.lib
.PHONY: vdsp_cluster-eco vdsp_cluster-eco-signoff
vdsp_cluster-eco: $(CLUSTER_ECO)/final.gds
# The recovery is timed on OpenROAD's extraction of the frozen top, since
# the router's read the spine's long nets light (flow/common/extract.tcl).
$(CLUSTER)/stamps/extract.sum: $(CLUSTER)/final.def flow/common/extract.tcl $(TILE_VIEW_LEF) $(SRAM_LEF) FORCE
	@$(call stamp,$(filter-out FORCE,$^),EXTRACT_RUN PLATFORM_DIR)
$(CLUSTER)/final_rcx.spef: $(CLUSTER)/stamps/extract.sum
	EXTRACT_LEFS="$(KIT_LEF) $(foreach vt,L R SL,$(call KIT_CELL_LEF,$(vt))) $(SRAM_LEF) $(TILE_VIEW_LEF)" \
	EXTRACT_DEF=$(CLUSTER)/final.def EXTRACT_SPEF=$@ \
	$(call timed,extract) $(EXTRACT_RUN) flow/common/extract.tcl 2>&1 | tee $(CLUSTER)/logs/extract.log
$(CLUSTER_ECO)/stamps/leakage.sum: $(CLUSTER)/final.odb $(CLUSTER)/final_rcx.spef flow/vdsp_cluster/leakage.tcl \
  flow/common/leakage.tcl $(CLUSTER_PNR_INPUTS) $(TILE_ECO_VIEWS) FORCE
	@$(call stamp,$(filter-out FORCE,$^),CLUSTER_PNR_RUN PLATFORM_DIR)
$(CLUSTER_ECO)/final.odb: $(CLUSTER_ECO)/stamps/leakage.sum
	@mkdir -p $(@D)/logs $(@D)/reports
	STAGE_INPUT=$(CLUSTER)/final.odb STAGE_SPEF=$(CLUSTER)/final_rcx.spef STAGE_OUTPUT=$@ REPORTS_DIR=$(@D)/reports \
	CLUSTER_SDC="$(CLUSTER_FUNC_SDC)" $(CLUSTER_ECO_ENV) \
	$(call timed,leakage) $(CLUSTER_PNR_RUN) flow/vdsp_cluster/leakage.tcl 2>&1 | tee $(@D)/logs/leakage.log
$(CLUSTER_ECO)/stamps/gds.sum: $(CLUSTER_ECO)/final.odb flow/vdsp_cluster/gds.py $(TILE_ECO)/final.gds \
  $(TILE_ECO)/views/vdsp_tile.lef $(SRAM_LEF) FORCE
	@$(call stamp,$(filter-out FORCE,$^),GDS_RUN PLATFORM_DIR)
$(CLUSTER_ECO)/final.gds: $(CLUSTER_ECO)/stamps/gds.sum
	GDS_DEF=$(CLUSTER_ECO)/final.def GDS_OUTPUT=$@ GDS_TOP=vdsp_cluster \
	GDS_MACRO_LEFS="$(SRAM_LEF) $(TILE_ECO)/views/vdsp_tile.lef" GDS_MACRO_GDS=$(TILE_ECO)/final.gds \
	GDS_BLACK_BOXES=fakeram_256x64 $(call timed,gds) $(GDS_RUN) flow/vdsp_cluster/gds.py 2>&1 | tee $(CLUSTER_ECO)/logs/gds.log
vdsp_cluster-eco-signoff: vdsp_cluster-eco
	$(signoff_guard)
	signoff run signoff/vdsp_cluster$(G)_eco.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT)/vdsp_cluster$(G)_eco


# SRAM PATHS
# The worst setup and hold into and out of the SRAMs at the slow and the
# fast corner in both modes, on the frozen and the recovered top, timed on
# the sign-off runs' own extraction so that the figures are sign-off's.
# Each run's parasitics must be there: run this after the sign-off runs.
# The eight reports run side by side, two threads each (SRAM_PATHS_RUN).
SRAM_PATHS := build/sram_paths$(G)
# $(call sram_paths,STATE,DATABASE,ENVIRONMENT,RUN,MODE,CORNER,SPEF CORNER)
sram_paths = { test -s $(SIGNOFF_OUT)/$(4)/parasitics/$(7).spef \
  && $(3) CLUSTER_CORNERS=$(6) STAGE_INPUT=$(2) CLUSTER_SPEF=$(SIGNOFF_OUT)/$(4)/parasitics/$(7).spef \
  CLUSTER_SDC=$(CLUSTER_$(5)_SDC) REPORT_FILE=$(SRAM_PATHS)/$(1)_$(5)_$(6).txt \
  $(SRAM_PATHS_RUN) flow/vdsp_cluster/sram_paths.tcl > $(SRAM_PATHS)/$(1)_$(5)_$(6).log 2>&1; } &
.PHONY: sram-paths
sram-paths: $(CLUSTER)/final.odb $(CLUSTER_ECO)/final.odb $(TILE_VIEWS) $(TILE_ECO_VIEWS)
	rm -rf $(SRAM_PATHS)
	@mkdir -p $(SRAM_PATHS)
	$(foreach mode,func shift,$(foreach corner,slow:SS fast:FF,\
	  $(call sram_paths,frozen,$(CLUSTER)/final.odb,$(CLUSTER_ENV),vdsp_cluster$(G),$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))) \
	  $(call sram_paths,eco,$(CLUSTER_ECO)/final.odb,$(CLUSTER_ECO_ENV),vdsp_cluster$(G)_eco,$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))))) \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	test $$status -eq 0 || { echo "an SRAM path report failed or had no sign-off extraction: see $(SRAM_PATHS)/*.log"; exit 1; }
	for report in $(SRAM_PATHS)/*.txt; do sed -n '/^corner/,/^$$/p' $$report | sed "s|^|$$(basename $$report .txt) |"; done \
	  | tee $(SRAM_PATHS)/summary.txt

# READINESS FOR A METAL-ONLY CHANGE
# The recovered top's output data registers, the spare cells around them
# and a trial of the planned change on them, at SS for setup and at FF for
# hold, one corner a session
READINESS := build/readiness$(G)
.PHONY: readiness
readiness: $(CLUSTER_ECO)/final.odb $(TILE_ECO_VIEWS)
	@mkdir -p $(READINESS)
	for corner in slow fast; do \
	  $(CLUSTER_ECO_ENV) CLUSTER_CORNERS=$$corner STAGE_INPUT=$(CLUSTER_ECO)/final.odb \
	  CLUSTER_SDC="$(CLUSTER_FUNC_SDC)" CLUSTER_SPEF=$(CLUSTER_ECO)/final.spef REPORT_FILE=$(READINESS)/$$corner.txt \
	  $(CLUSTER_PNR_RUN) flow/vdsp_cluster/readiness.tcl > $(READINESS)/$$corner.log 2>&1 \
	  || { echo "readiness at $$corner failed: see $(READINESS)/$$corner.log"; exit 1; }; \
	  cat $(READINESS)/$$corner.txt; \
	done
	grep -q 'readiness at slow: READY' $(READINESS)/slow.txt && grep -q 'readiness at fast: READY' $(READINESS)/fast.txt

# CLOCK TREE REPORT
# The frozen top's tree at SS (insertion delay) and at TT (clock power), one
# corner a session
CLOCK_REPORT := build/clock_report$(G)
.PHONY: clock-report
clock-report: $(CLUSTER)/final.odb $(CLUSTER)/final_rcx.spef
	@mkdir -p $(CLOCK_REPORT)
	for corner in slow typical; do \
	  $(CLUSTER_ENV) CLUSTER_CORNERS=$$corner STAGE_INPUT=$(CLUSTER)/final.odb CLUSTER_SDC="$(CLUSTER_FUNC_SDC)" \
	  CLUSTER_SPEF=$(CLUSTER)/final_rcx.spef REPORT_FILE=$(CLOCK_REPORT)/$$corner.txt \
	  $(CLUSTER_PNR_RUN) flow/vdsp_cluster/clock_report.tcl > $(CLOCK_REPORT)/$$corner.log 2>&1 \
	  || { echo "clock report at $$corner failed: see $(CLOCK_REPORT)/$$corner.log"; exit 1; }; \
	  sed -n '1,5p;/^Clock/p;/^Total/p' $(CLOCK_REPORT)/$$corner.txt; \
	done
