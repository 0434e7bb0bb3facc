CLUSTER := build/vdsp_cluster
CLUSTER_STAGES := synth floorplan scan gpl stitch place

# The top's own RTL: every file that the tile does not use, after the
# package and the clock gate, which both levels share.
CLUSTER_RTL := rtl/vdsp_pkg.sv rtl/vdsp_clock_gate.sv $(filter-out $(TILE_RTL),$(sort $(wildcard rtl/*.sv)))
CLUSTER_FUNC_SDC := constraints/vdsp_cluster_func.sdc
CLUSTER_SHIFT_SDC := constraints/vdsp_cluster_shift.sdc
CLUSTER_PNR_INPUTS := flow/vdsp_cluster/setup.tcl flow/common/scan.tcl flow/common/reports.tcl \
  $(PNR_SETTINGS) $(CLUSTER_FUNC_SDC)

# MACROS
# The tile comes as its abstract, the SRAM from the kit. The tile's fast
# view is read, and redoes the stages, once it exists.
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
TILE_VIEW_LEF := $(TILE)/views/vdsp_tile.lef
TILE_VIEW_SLOW := $(TILE)/views/vdsp_tile_ss.lib
TILE_VIEW_FAST := $(TILE)/views/vdsp_tile_ff.lib
CLUSTER_MACRO_VIEWS = $(TILE_VIEW_LEF) $(TILE_VIEW_SLOW) $(wildcard $(TILE_VIEW_FAST)) $(SRAM_LEF) $(SRAM_LIB)
CLUSTER_ENV = CLUSTER_CORNERS="slow fast" TILE_LEF=$(TILE_VIEW_LEF) TILE_LIB_SLOW=$(TILE_VIEW_SLOW) \
  TILE_LIB_FAST=$(TILE_VIEW_FAST)

.PHONY: vdsp_cluster $(addprefix vdsp_cluster-,$(CLUSTER_STAGES) shift clock picture clean)
vdsp_cluster: vdsp_cluster-place vdsp_cluster-shift vdsp_cluster-picture

vdsp_cluster-clean:
	rm -rf $(CLUSTER)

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
	SYNTH_SDC="$(CLUSTER_FUNC_SDC)" SYNTH_REPORTS=$(@D)/reports SYNTH_NETLIST=$@ \
	$(call timed,synth) $(SYNTH_RUN) 2>&1 | tee $(@D)/logs/synth.log

# LAYOUT STAGES
# Floorplan with macros, pins and power grid, scan flop swap, first global
# placement, scan chains by place, detailed placement with timing repair.
# Each writes STAGE.odb with STAGE.def beside it, reports/STAGE_*.rpt,
# reports/STAGE_figures.txt and logs/STAGE.log.
# $(call cluster_stage,STAGE,INPUT,EXTRA_INPUTS)
define cluster_stage
vdsp_cluster-$(1): $(CLUSTER)/$(1).odb
$(CLUSTER)/stamps/$(1).sum: $(2) flow/vdsp_cluster/$(1).tcl $(3) $(CLUSTER_PNR_INPUTS) $(CLUSTER_MACRO_VIEWS) FORCE
	@$$(call stamp,$$(filter-out FORCE,$$^),PNR_RUN PLATFORM_DIR)
$(CLUSTER)/$(1).odb: $(CLUSTER)/stamps/$(1).sum
	@mkdir -p $$(@D)/logs $$(@D)/reports
	STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ REPORTS_DIR=$$(@D)/reports CLUSTER_SDC="$(CLUSTER_FUNC_SDC)" \
	$(CLUSTER_ENV) $$(call timed,$(1)) $$(PNR_RUN) flow/vdsp_cluster/$(1).tcl 2>&1 | tee $$(@D)/logs/$(1).log
endef
$(eval $(call cluster_stage,floorplan,$(CLUSTER)/synth.v,flow/vdsp_cluster/pdn.tcl))
$(eval $(call cluster_stage,scan,$(CLUSTER)/floorplan.odb))
$(eval $(call cluster_stage,gpl,$(CLUSTER)/scan.odb))
$(eval $(call cluster_stage,stitch,$(CLUSTER)/gpl.odb))
$(eval $(call cluster_stage,place,$(CLUSTER)/stitch.odb))

# Clock tree, a first version that the default target leaves out: the
# layout is carried to placement with an ideal clock.
$(eval $(call cluster_stage,clock,$(CLUSTER)/place.odb))

# Shift mode timing of the placed top
vdsp_cluster-shift: $(CLUSTER)/reports/shift_figures.txt
$(CLUSTER)/stamps/shift.sum: $(CLUSTER)/place.odb flow/vdsp_cluster/shift.tcl $(CLUSTER_PNR_INPUTS) \
  $(CLUSTER_SHIFT_SDC) $(CLUSTER_MACRO_VIEWS) FORCE
	@$(call stamp,$(filter-out FORCE,$^),PNR_RUN PLATFORM_DIR)
$(CLUSTER)/reports/shift_figures.txt: $(CLUSTER)/stamps/shift.sum
	STAGE_INPUT=$(CLUSTER)/place.odb REPORTS_DIR=$(@D) CLUSTER_SDC="$(CLUSTER_SHIFT_SDC)" $(CLUSTER_ENV) \
	$(PNR_RUN) flow/vdsp_cluster/shift.tcl 2>&1 | tee $(CLUSTER)/logs/shift.log

# PICTURE
vdsp_cluster-picture: $(CLUSTER)/place.png
$(CLUSTER)/stamps/picture.sum: $(CLUSTER)/place.odb flow/vdsp_cluster/picture.tcl FORCE
	@$(call stamp,$(filter-out FORCE,$^),PICTURE_RUN PLATFORM_DIR)
$(CLUSTER)/place.png: $(CLUSTER)/stamps/picture.sum
	PICTURE_DEF=$(CLUSTER)/place.def PICTURE_FILE=$@ TILE_LEF=$(TILE_VIEW_LEF) \
	$(PICTURE_RUN) flow/vdsp_cluster/picture.tcl 2>&1 | tee $(CLUSTER)/logs/picture.log
