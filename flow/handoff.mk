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
COMMITTED_VIEWS := vdsp_tile/vdsp_tile.lef vdsp_tile/vdsp_tile_ss.lib vdsp_tile/vdsp_tile_tt.lib vdsp_tile/vdsp_tile_ff.lib \
  vdsp_cluster/vdsp_cluster.lef vdsp_cluster/vdsp_cluster_ss.lib vdsp_cluster/vdsp_cluster_tt.lib \
  vdsp_cluster/vdsp_cluster_ff.lib
KEPT_VIEWS := $(addprefix build/views/,$(COMMITTED_VIEWS))
build/views/vdsp_tile/%: $(TILE_ECO)/views/%
	@mkdir -p $(@D)
	sed '1{/generated-by/d}' $< > $@
build/views/vdsp_cluster/%: $(CLUSTER_ECO)/views/%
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
HANDOFF := build/handoff
HANDOFF_TILE = vdsp_tile=$(TILE_ECO)/final.gds:vdsp_tile.gds vdsp_tile=build/views/vdsp_tile/vdsp_tile.lef:vdsp_tile.lef \
  $(foreach corner,ss tt ff,vdsp_tile=build/views/vdsp_tile/vdsp_tile_$(corner).lib:vdsp_tile_$(corner).lib \
    vdsp_tile=$(TILE_ECO)/views/vdsp_tile_$(corner).spef:vdsp_tile_$(corner).spef) \
  vdsp_tile=$(TILE_ECO)/views/vdsp_tile.v:vdsp_tile.v \
  $(foreach mode,func shift,vdsp_tile=$(TILE_ECO)/modes/vdsp_tile_$(mode).sdc:vdsp_tile_$(mode).sdc)
HANDOFF_CLUSTER = vdsp_cluster=$(CLUSTER_ECO)/final.gds:vdsp_cluster.gds \
  vdsp_cluster=build/views/vdsp_cluster/vdsp_cluster.lef:vdsp_cluster.lef \
  $(foreach corner,ss tt ff,vdsp_cluster=build/views/vdsp_cluster/vdsp_cluster_$(corner).lib:vdsp_cluster_$(corner).lib \
    vdsp_cluster=$(CLUSTER_ECO)/final.spef:vdsp_cluster_$(corner).spef) \
  vdsp_cluster=$(CLUSTER_ECO)/views/vdsp_cluster.v:vdsp_cluster.v \
  $(foreach mode,func shift,vdsp_cluster=$(CLUSTER_ECO)/modes/vdsp_cluster_$(mode).sdc:vdsp_cluster_$(mode).sdc)

# Each mode's constraints as the sign-off reads them, resolved on the
# recovered layout
.PHONY: handoff-modes
handoff-modes: $(TILE_ECO)/final.odb $(CLUSTER_ECO)/final.odb $(TILE_ECO_VIEWS)
	@mkdir -p $(TILE_ECO)/modes $(CLUSTER_ECO)/modes
	for mode in func shift; do \
	  LEVEL=vdsp_tile TILE_CORNERS=slow STAGE_INPUT=$(TILE_ECO)/final.odb \
	  TILE_SDC="constraints/vdsp_tile_$$mode.sdc $(TILE_DRIVERS_SDC)" SDC_OUTPUT=$(TILE_ECO)/modes/vdsp_tile_$$mode.sdc \
	  $(PNR_RUN) flow/common/mode_sdc.tcl || exit 1; \
	  LEVEL=vdsp_cluster $(CLUSTER_ECO_ENV) CLUSTER_CORNERS=slow STAGE_INPUT=$(CLUSTER_ECO)/final.odb \
	  CLUSTER_SDC=constraints/vdsp_cluster_$$mode.sdc SDC_OUTPUT=$(CLUSTER_ECO)/modes/vdsp_cluster_$$mode.sdc \
	  $(CLUSTER_PNR_RUN) flow/common/mode_sdc.tcl || exit 1; \
	done > $(CLUSTER_ECO)/logs/modes.log 2>&1

.PHONY: handoff
handoff: $(TILE_ECO)/final.gds $(TILE_ECO_VIEWS) $(CLUSTER_ECO)/final.gds $(CLUSTER_ECO_VIEWS) $(KEPT_VIEWS) handoff-modes
	rm -rf $(HANDOFF)
	python3 flow/common/handoff.py --out $(HANDOFF) \
	  --level vdsp_tile $(TILE_ECO)/final.gds $(SIGNOFF_OUT)/vdsp_tile_eco \
	  --level vdsp_cluster $(CLUSTER_ECO)/final.gds $(SIGNOFF_OUT)/vdsp_cluster_eco \
	  $(HANDOFF_TILE) $(HANDOFF_CLUSTER)
	for view in $(COMMITTED_VIEWS); do \
	  cmp -s views/$$view build/views/$$view \
	    && echo "same as committed: $$view" || echo "differs from committed: $$view"; \
	done | tee $(HANDOFF)/committed_views.txt

# LEAKAGE AT HOT IDLE
# Each level before and after its recovery, at the slow corner (the kit's
# only hot library, 100 C) and the typical one, with no clock and no
# switching. The tile's timing views carry no leakage, so the top counts
# its tiles from the tile's own report.
LEAKAGE := build/leakage
.PHONY: leakage-report
leakage-report: $(TILE)/final.odb $(TILE_ECO)/final.odb $(CLUSTER)/final.odb $(CLUSTER_ECO)/final.odb \
  $(TILE_VIEWS) $(TILE_ECO_VIEWS)
	@mkdir -p $(LEAKAGE)
	for corner in slow typical; do \
	  LEVEL=vdsp_tile TILE_CORNERS=$$corner TILE_SDC= STAGE_INPUT=$(TILE)/final.odb \
	  REPORT_FILE=$(LEAKAGE)/vdsp_tile_frozen_$$corner.txt $(PNR_RUN) flow/common/leakage_report.tcl || exit 1; \
	  LEVEL=vdsp_tile TILE_CORNERS=$$corner TILE_SDC= STAGE_INPUT=$(TILE_ECO)/final.odb \
	  REPORT_FILE=$(LEAKAGE)/vdsp_tile_eco_$$corner.txt $(PNR_RUN) flow/common/leakage_report.tcl || exit 1; \
	  LEVEL=vdsp_cluster $(CLUSTER_ENV) CLUSTER_CORNERS=$$corner CLUSTER_SDC= STAGE_INPUT=$(CLUSTER)/final.odb \
	  REPORT_FILE=$(LEAKAGE)/vdsp_cluster_frozen_$$corner.txt $(CLUSTER_PNR_RUN) flow/common/leakage_report.tcl || exit 1; \
	  LEVEL=vdsp_cluster $(CLUSTER_ECO_ENV) CLUSTER_CORNERS=$$corner CLUSTER_SDC= STAGE_INPUT=$(CLUSTER_ECO)/final.odb \
	  REPORT_FILE=$(LEAKAGE)/vdsp_cluster_eco_$$corner.txt $(CLUSTER_PNR_RUN) flow/common/leakage_report.tcl || exit 1; \
	done > $(LEAKAGE)/leakage.log 2>&1
	for state in frozen eco; do \
	  python3 flow/common/leakage_summary.py --level vdsp_tile --state $$state \
	    --slow $(LEAKAGE)/vdsp_tile_$${state}_slow.txt --typical $(LEAKAGE)/vdsp_tile_$${state}_typical.txt \
	    --command "make leakage-report" --output $(LEAKAGE)/vdsp_tile_$$state.txt || exit 1; \
	  python3 flow/common/leakage_summary.py --level vdsp_cluster --state $$state \
	    --slow $(LEAKAGE)/vdsp_cluster_$${state}_slow.txt --typical $(LEAKAGE)/vdsp_cluster_$${state}_typical.txt \
	    --tile-slow $(LEAKAGE)/vdsp_tile_$${state}_slow.txt --tile-typical $(LEAKAGE)/vdsp_tile_$${state}_typical.txt \
	    --command "make leakage-report" --output $(LEAKAGE)/vdsp_cluster_$$state.txt || exit 1; \
	done

# Sign-off of each recovered level compares the committed views with these
vdsp_tile-eco-signoff: $(TILE_ECO_VIEWS) $(filter build/views/vdsp_tile/%,$(KEPT_VIEWS))
vdsp_cluster-eco-signoff: $(CLUSTER_ECO_VIEWS) $(filter build/views/vdsp_cluster/%,$(KEPT_VIEWS))

# PICTURES OF THE RECOVERED LEVELS
.PHONY: pictures-eco
pictures-eco: $(TILE_ECO)/final.png $(CLUSTER_ECO)/final.png
$(TILE_ECO)/final.png: $(TILE_ECO)/final.odb flow/vdsp_tile/picture.tcl
	PICTURE_DEF=$(TILE_ECO)/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.1 \
	$(PICTURE_RUN) flow/vdsp_tile/picture.tcl 2>&1 | tee $(TILE_ECO)/logs/picture_final.log
$(CLUSTER_ECO)/final.png: $(CLUSTER_ECO)/final.odb $(TILE_ECO_VIEWS) flow/vdsp_cluster/picture.tcl
	PICTURE_DEF=$(CLUSTER_ECO)/final.def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.5 TILE_LEF=$(TILE_ECO)/views/vdsp_tile.lef \
	$(PICTURE_RUN) flow/vdsp_cluster/picture.tcl 2>&1 | tee $(CLUSTER_ECO)/logs/picture_final.log
