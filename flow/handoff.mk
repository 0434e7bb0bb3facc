# VIEWS OF THE RECOVERED TOP
# As for the frozen top: one session a corner on the final extraction, from
# constraints without the driving cells.
CLUSTER_ECO_VIEWS := $(CLUSTER_ECO)/views/vdsp_cluster.lef $(CLUSTER_ECO)/views/vdsp_cluster_ss.lib \
  $(CLUSTER_ECO)/views/vdsp_cluster_tt.lib $(CLUSTER_ECO)/views/vdsp_cluster_ff.lib \
  $(CLUSTER_ECO)/views/vdsp_cluster.v $(CLUSTER_ECO)/views/vdsp_cluster.sdc
.PHONY: vdsp_cluster-eco-views
vdsp_cluster-eco-views: $(CLUSTER_ECO_VIEWS)
$(CLUSTER_ECO)/stamps/views.sum: $(CLUSTER_ECO)/final.odb flow/vdsp_cluster/views.tcl $(CLUSTER_PNR_INPUTS) \
  $(TILE_ECO_VIEWS) $(SRAM_LEF) $(SRAM_LIB) FORCE
	@$(call stamp,$(filter-out FORCE,$^),CLUSTER_PNR_RUN PLATFORM_DIR)
$(CLUSTER_ECO_VIEWS) &: $(CLUSTER_ECO)/stamps/views.sum
	@mkdir -p $(CLUSTER_ECO)/views
	sed '/^set_driving_cell/d' $(CLUSTER_FUNC_SDC) > $(CLUSTER_ECO)/views/func_undriven.sdc
	for corner in slow typical fast; do \
	  $(CLUSTER_ECO_ENV) CLUSTER_CORNERS=$$corner STAGE_INPUT=$(CLUSTER_ECO)/final.odb VIEWS_DIR=$(CLUSTER_ECO)/views \
	  CLUSTER_SDC=$(CLUSTER_ECO)/views/func_undriven.sdc CLUSTER_SPEF=$(CLUSTER_ECO)/final.spef \
	  $(CLUSTER_PNR_RUN) flow/vdsp_cluster/views.tcl || exit 1; \
	done 2>&1 | tee $(CLUSTER_ECO)/logs/views.log

# COMMITTED VIEWS
# The abstracts and timing views of both recovered levels are kept in
# views/, and sign-off compares them with the ones just built. Rewrite them
# after a change that moves either layout, and commit the result.
# The kept views leave out the first line's stamp of the tool that wrote
# them, in build/views as in views/.
COMMITTED_VIEWS := vdsp_tile$(G)/vdsp_tile.lef vdsp_tile$(G)/vdsp_tile_ss.lib vdsp_tile$(G)/vdsp_tile_tt.lib \
  vdsp_tile$(G)/vdsp_tile_ff.lib vdsp_cluster$(G)/vdsp_cluster.lef vdsp_cluster$(G)/vdsp_cluster_ss.lib \
  vdsp_cluster$(G)/vdsp_cluster_tt.lib vdsp_cluster$(G)/vdsp_cluster_ff.lib
KEPT_VIEWS := $(addprefix build/views/,$(COMMITTED_VIEWS))
$(filter build/views/vdsp_tile$(G)/%.lef,$(KEPT_VIEWS)): build/views/vdsp_tile$(G)/%: $(TILE_ECO)/views/%
	@mkdir -p $(@D)
	sed '1{/generated-by/d}' $< > $@
$(filter build/views/vdsp_cluster$(G)/%.lef,$(KEPT_VIEWS)): build/views/vdsp_cluster$(G)/%: $(CLUSTER_ECO)/views/%
	@mkdir -p $(@D)
	sed '1{/generated-by/d}' $< > $@

.PHONY: views-update
views-update: $(KEPT_VIEWS)
	for view in $(COMMITTED_VIEWS); do \
	  mkdir -p views/$$(dirname $$view); \
	  cp build/views/$$view views/$$view; \
	done

# HAND-OFF
# Everything chip integration takes, for the recovered levels, in one
# folder with a manifest: size, checksum, the commit and the sign-off run
# that judged the layout. The kit has one set of extraction rules, so the
# top's three SPEF files hold the same extraction.
HANDOFF := build/handoff$(G)
HANDOFF_TILE = vdsp_tile=$(TILE_ECO)/final.gds:vdsp_tile.gds vdsp_tile=build/views/vdsp_tile$(G)/vdsp_tile.lef:vdsp_tile.lef \
  $(foreach corner,ss tt ff,vdsp_tile=build/views/vdsp_tile$(G)/vdsp_tile_$(corner).lib:vdsp_tile_$(corner).lib \
    vdsp_tile=$(TILE_ECO)/views/vdsp_tile_$(corner).spef:vdsp_tile_$(corner).spef) \
  vdsp_tile=$(TILE_ECO)/views/vdsp_tile.v:vdsp_tile.v \
  $(foreach mode,func shift,vdsp_tile=$(TILE_ECO)/modes/vdsp_tile_$(mode).sdc:vdsp_tile_$(mode).sdc)
HANDOFF_CLUSTER = vdsp_cluster=$(CLUSTER_ECO)/final.gds:vdsp_cluster.gds \
  vdsp_cluster=build/views/vdsp_cluster$(G)/vdsp_cluster.lef:vdsp_cluster.lef \
  $(foreach corner,ss tt ff,vdsp_cluster=build/views/vdsp_cluster$(G)/vdsp_cluster_$(corner).lib:vdsp_cluster_$(corner).lib \
    vdsp_cluster=$(CLUSTER_ECO)/final.spef:vdsp_cluster_$(corner).spef) \
  vdsp_cluster=$(CLUSTER_ECO)/views/vdsp_cluster.v:vdsp_cluster.v \
  $(foreach mode,func shift,vdsp_cluster=$(CLUSTER_ECO)/modes/vdsp_cluster_$(mode).sdc:vdsp_cluster_$(mode).sdc)

# Each mode's constraints as the sign-off reads them, resolved on the
# recovered layout
.PHONY: handoff-modes
handoff-modes: $(TILE_ECO)/final.odb $(CLUSTER_ECO)/final.odb $(TILE_ECO_VIEWS)
	@mkdir -p $(TILE_ECO)/modes $(CLUSTER_ECO)/modes
	for modes in func:$(TILE_FUNC_SDC):$(CLUSTER_FUNC_SDC) shift:$(TILE_SHIFT_SDC):$(CLUSTER_SHIFT_SDC); do \
	  IFS=: read mode tile_sdc cluster_sdc <<< "$$modes"; \
	  LEVEL=vdsp_tile TILE_CORNERS=slow STAGE_INPUT=$(TILE_ECO)/final.odb \
	  TILE_SDC="$$tile_sdc $(TILE_DRIVERS_SDC)" SDC_OUTPUT=$(TILE_ECO)/modes/vdsp_tile_$$mode.sdc \
	  $(PNR_RUN) flow/common/mode_sdc.tcl || exit 1; \
	  LEVEL=vdsp_cluster $(CLUSTER_ECO_ENV) CLUSTER_CORNERS=slow STAGE_INPUT=$(CLUSTER_ECO)/final.odb \
	  CLUSTER_SDC=$$cluster_sdc SDC_OUTPUT=$(CLUSTER_ECO)/modes/vdsp_cluster_$$mode.sdc \
	  $(CLUSTER_PNR_RUN) flow/common/mode_sdc.tcl || exit 1; \
	done > $(CLUSTER_ECO)/logs/modes.log 2>&1

.PHONY: handoff
handoff: $(TILE_ECO)/final.gds $(TILE_ECO_VIEWS) $(CLUSTER_ECO)/final.gds $(CLUSTER_ECO_VIEWS) $(KEPT_VIEWS) handoff-modes
	rm -rf $(HANDOFF)
	python3 flow/common/handoff.py --out $(HANDOFF) \
	  --level vdsp_tile $(TILE_ECO)/final.gds $(SIGNOFF_OUT)/vdsp_tile$(G)_eco \
	  --level vdsp_cluster $(CLUSTER_ECO)/final.gds $(SIGNOFF_OUT)/vdsp_cluster$(G)_eco \
	  $(HANDOFF_TILE) $(HANDOFF_CLUSTER)
	for view in $(COMMITTED_VIEWS); do \
	  cmp -s views/$$view build/views/$$view \
	    && echo "same as committed: $$view" || echo "differs from committed: $$view"; \
	done | tee $(HANDOFF)/committed_views.txt
	for level in vdsp_tile vdsp_cluster; do \
	  for corner in ss:slow tt:typical ff:fast; do \
	    python3 flow/common/view_leakage.py check --lib $(HANDOFF)/$$level/$${level}_$${corner%:*}.lib \
	      --summary $(LEAKAGE)/$${level}_eco.txt --corner $${corner#*:} || exit 1; \
	  done; \
	done | tee $(HANDOFF)/view_leakage.txt

# LEAKAGE AT HOT IDLE
# Each level before and after its recovery, at the slow corner (the kit's
# only hot library, 100 C), the typical and the fast one, with no clock and
# no switching. The router's timing views carry no leakage, so the top
# counts its tiles from the tile's own report. The recovered levels' figures
# go into their hand-off Liberty.
LEAKAGE := build/leakage$(G)
LEAKAGE_CORNERS := slow typical fast
LEAKAGE_SUMMARIES := $(foreach level,vdsp_tile vdsp_cluster,$(foreach state,frozen eco,$(LEAKAGE)/$(level)_$(state).txt))
LEAKAGE_CORNER_REPORTS := $(foreach level,vdsp_tile vdsp_cluster,$(foreach state,frozen eco,\
  $(foreach corner,$(LEAKAGE_CORNERS),$(LEAKAGE)/corners/$(level)_$(state)_$(corner).txt)))
.SECONDARY: $(LEAKAGE_CORNER_REPORTS)

.PHONY: leakage-report
leakage-report: $(LEAKAGE_SUMMARIES)

# The recovered cluster's hot-idle leakage, tiles and SRAMs counted, at most
# 1% above release 1.3's unrounded figure (2.0196 mW standard, 2.0523 mW
# fast, run 50), class by class against it
LEAKAGE_BAR_MW := $(if $(G),2.0728,2.0398)
LEAKAGE_RELEASE := runs/reports/leakage_1.3/$(GRADE)
.PHONY: leakage-check
leakage-check: $(LEAKAGE)/vdsp_cluster_eco.txt
	python3 checks/leakage_bar.py --release $(LEAKAGE_RELEASE)/vdsp_cluster_saturation.txt \
	  --built $< --max-mw $(LEAKAGE_BAR_MW) | tee $(LEAKAGE)/against_1.3.txt

$(filter $(LEAKAGE)/corners/vdsp_tile_frozen_%,$(LEAKAGE_CORNER_REPORTS)): $(LEAKAGE)/corners/vdsp_tile_frozen_%.txt: $(TILE)/final.odb flow/common/leakage_report.tcl
	@mkdir -p $(@D)
	LEVEL=vdsp_tile TILE_CORNERS=$* TILE_SDC= STAGE_INPUT=$< REPORT_FILE=$@ \
	  $(PNR_RUN) flow/common/leakage_report.tcl > $(@:.txt=.log) 2>&1
$(filter $(LEAKAGE)/corners/vdsp_tile_eco_%,$(LEAKAGE_CORNER_REPORTS)): $(LEAKAGE)/corners/vdsp_tile_eco_%.txt: $(TILE_ECO)/final.odb flow/common/leakage_report.tcl
	@mkdir -p $(@D)
	LEVEL=vdsp_tile TILE_CORNERS=$* TILE_SDC= STAGE_INPUT=$< REPORT_FILE=$@ \
	  $(PNR_RUN) flow/common/leakage_report.tcl > $(@:.txt=.log) 2>&1
$(filter $(LEAKAGE)/corners/vdsp_cluster_frozen_%,$(LEAKAGE_CORNER_REPORTS)): $(LEAKAGE)/corners/vdsp_cluster_frozen_%.txt: $(CLUSTER)/final.odb $(TILE_VIEWS) flow/common/leakage_report.tcl
	@mkdir -p $(@D)
	LEVEL=vdsp_cluster $(CLUSTER_ENV) CLUSTER_CORNERS=$* CLUSTER_SDC= STAGE_INPUT=$< REPORT_FILE=$@ \
	  $(CLUSTER_PNR_RUN) flow/common/leakage_report.tcl > $(@:.txt=.log) 2>&1
$(filter $(LEAKAGE)/corners/vdsp_cluster_eco_%,$(LEAKAGE_CORNER_REPORTS)): $(LEAKAGE)/corners/vdsp_cluster_eco_%.txt: $(CLUSTER_ECO)/final.odb $(TILE_ECO_VIEWS) flow/common/leakage_report.tcl
	@mkdir -p $(@D)
	LEVEL=vdsp_cluster $(CLUSTER_ECO_ENV) CLUSTER_CORNERS=$* CLUSTER_SDC= STAGE_INPUT=$< REPORT_FILE=$@ \
	  $(CLUSTER_PNR_RUN) flow/common/leakage_report.tcl > $(@:.txt=.log) 2>&1

# $(call leakage_reports,LEVEL,STATE,OPTION)
leakage_reports = $(foreach corner,$(LEAKAGE_CORNERS),$(3) $(corner)=$(LEAKAGE)/corners/$(1)_$(2)_$(corner).txt)
$(filter $(LEAKAGE)/vdsp_tile_%,$(LEAKAGE_SUMMARIES)): $(LEAKAGE)/vdsp_tile_%.txt: $(foreach corner,$(LEAKAGE_CORNERS),$(LEAKAGE)/corners/vdsp_tile_%_$(corner).txt) \
  flow/common/leakage_summary.py
	python3 flow/common/leakage_summary.py --level vdsp_tile --state $* \
	  $(call leakage_reports,vdsp_tile,$*,--report) --command "make leakage-report" --output $@
$(filter $(LEAKAGE)/vdsp_cluster_%,$(LEAKAGE_SUMMARIES)): $(LEAKAGE)/vdsp_cluster_%.txt: $(foreach corner,$(LEAKAGE_CORNERS),$(LEAKAGE)/corners/vdsp_cluster_%_$(corner).txt) \
  $(foreach corner,$(LEAKAGE_CORNERS),$(LEAKAGE)/corners/vdsp_tile_%_$(corner).txt) flow/common/leakage_summary.py
	python3 flow/common/leakage_summary.py --level vdsp_cluster --state $* \
	  $(call leakage_reports,vdsp_cluster,$*,--report) $(call leakage_reports,vdsp_tile,$*,--tile-report) \
	  --command "make leakage-report" --output $@

# The kept Liberty views of the recovered levels carry the leakage of their
# level's report at their own corner: SS at 100 C, TT, and FF at 0 C.
VIEW_CORNER = $(patsubst ss,slow,$(patsubst tt,typical,$(patsubst ff,fast,$(1))))
$(filter build/views/vdsp_tile$(G)/%.lib,$(KEPT_VIEWS)): build/views/vdsp_tile$(G)/vdsp_tile_%.lib: $(TILE_ECO)/views/vdsp_tile_%.lib $(LEAKAGE)/vdsp_tile_eco.txt \
  flow/common/view_leakage.py
	@mkdir -p $(@D)
	python3 flow/common/view_leakage.py write --lib $< --summary $(LEAKAGE)/vdsp_tile_eco.txt \
	  --corner $(call VIEW_CORNER,$*) --output $@
$(filter build/views/vdsp_cluster$(G)/%.lib,$(KEPT_VIEWS)): build/views/vdsp_cluster$(G)/vdsp_cluster_%.lib: $(CLUSTER_ECO)/views/vdsp_cluster_%.lib $(LEAKAGE)/vdsp_cluster_eco.txt \
  flow/common/view_leakage.py
	@mkdir -p $(@D)
	python3 flow/common/view_leakage.py write --lib $< --summary $(LEAKAGE)/vdsp_cluster_eco.txt \
	  --corner $(call VIEW_CORNER,$*) --output $@

# Sign-off of each recovered level compares the committed views with these
vdsp_tile-eco-signoff: $(TILE_ECO_VIEWS) $(filter build/views/vdsp_tile$(G)/%,$(KEPT_VIEWS))
vdsp_cluster-eco-signoff: $(CLUSTER_ECO_VIEWS) $(filter build/views/vdsp_cluster$(G)/%,$(KEPT_VIEWS))

# PICTURES OF THE RECOVERED LEVELS
.PHONY: pictures-eco
pictures-eco: $(TILE_ECO)/final.png $(CLUSTER_ECO)/final.png $(TILE_ECO)/spares.png $(CLUSTER_ECO)/spares.png
$(TILE_ECO)/spares.png: $(TILE_ECO)/final.odb flow/common/spare_picture.tcl
	PICTURE_DEF=$(TILE_ECO)/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.05 PICTURE_MACRO_LEFS= \
	$(PICTURE_RUN) flow/common/spare_picture.tcl 2>&1 | tee $(TILE_ECO)/logs/picture_spares.log
$(CLUSTER_ECO)/spares.png: $(CLUSTER_ECO)/final.odb $(TILE_ECO_VIEWS) flow/common/spare_picture.tcl
	PICTURE_DEF=$(CLUSTER_ECO)/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.25 \
	PICTURE_MACRO_LEFS="$(SRAM_LEF) $(TILE_ECO)/views/vdsp_tile.lef" \
	$(PICTURE_RUN) flow/common/spare_picture.tcl 2>&1 | tee $(CLUSTER_ECO)/logs/picture_spares.log
$(TILE_ECO)/final.png: $(TILE_ECO)/final.odb flow/vdsp_tile/picture.tcl
	PICTURE_DEF=$(TILE_ECO)/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.1 \
	$(PICTURE_RUN) flow/vdsp_tile/picture.tcl 2>&1 | tee $(TILE_ECO)/logs/picture_final.log
$(CLUSTER_ECO)/final.png: $(CLUSTER_ECO)/final.odb $(TILE_ECO_VIEWS) flow/vdsp_cluster/picture.tcl
	PICTURE_DEF=$(CLUSTER_ECO)/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.5 TILE_LEF=$(TILE_ECO)/views/vdsp_tile.lef \
	$(PICTURE_RUN) flow/vdsp_cluster/picture.tcl 2>&1 | tee $(CLUSTER_ECO)/logs/picture_final.log

# PATH CLASSES
# The setup endpoints of one stage's database at SS under PATH_SLACK ps,
# grouped by class (multiply, accumulate, result buffer, result merge,
# broadcast, reset, ports and others) and by register bus:
#   make [GRADE=fast] path-classes PATH_LEVEL=vdsp_tile PATH_STAGE=place
# Placement stages are timed with ideal clocks on estimated wires; from the
# clock tree on, with the tree.
PATH_LEVEL ?= vdsp_tile
PATH_STAGE ?= place
PATH_SLACK ?= 100
PATH_CLOCKED = $(if $(filter floorplan scan gpl stitch place,$(PATH_STAGE)),0,1)
.PHONY: path-classes
path-classes:
	@mkdir -p build/paths$(G)
	$(if $(filter vdsp_tile,$(PATH_LEVEL)),TILE_CORNERS="slow fast" TILE_SDC="$(TILE_FUNC_SDC) $(TILE_DRIVERS_SDC)",\
	  $(CLUSTER_ENV) CLUSTER_SDC="$(CLUSTER_FUNC_SDC)") \
	LEVEL=$(PATH_LEVEL) STAGE_INPUT=build/$(PATH_LEVEL)$(G)/$(PATH_STAGE).odb SLACK_LIMIT=$(PATH_SLACK) \
	CLOCK_TREE_BUILT=$(PATH_CLOCKED) REPORT_FILE=build/paths$(G)/$(PATH_LEVEL)_$(PATH_STAGE).txt \
	$(if $(filter vdsp_tile,$(PATH_LEVEL)),$(PNR_RUN),$(CLUSTER_PNR_RUN)) flow/common/path_classes.tcl \
	  > build/paths$(G)/$(PATH_LEVEL)_$(PATH_STAGE).log 2>&1
	python3 flow/common/path_classes.py build/paths$(G)/$(PATH_LEVEL)_$(PATH_STAGE).txt \
	  | tee build/paths$(G)/$(PATH_LEVEL)_$(PATH_STAGE)_classes.txt
