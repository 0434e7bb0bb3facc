# THREADS
# Pinned, so that runs repeat exactly whatever else the machine runs
PNR_THREADS = 8
SYNTH_THREADS = 8

# SYNTHESIS
# tools/synth.tcl reads SYNTH_TOP, SYNTH_RTL, SYNTH_LIBS, SYNTH_LEFS,
# SYNTH_DONT_USE, SYNTH_SDC, SYNTH_REPORTS, SYNTH_NETLIST and SYNTH_STAGES from the
# environment of the recipe.
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT = high
SYNTH_RUN = env SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# Runs one OpenROAD Tcl script in batch and exits; the script reads its
# inputs from the environment of the recipe, and the options that only
# laypnr has from PNR_SETTINGS.
PNR_SETTINGS = tools/laypnr_settings.tcl
PNR_RUN = env PNR_SETTINGS=$(PNR_SETTINGS) laypnr -exit -no_splash -threads $(PNR_THREADS)

# The top's settings add to the shared ones.
CLUSTER_PNR_SETTINGS = tools/laypnr_cluster.tcl
CLUSTER_PNR_RUN = env PNR_SETTINGS=$(CLUSTER_PNR_SETTINGS) laypnr -exit -no_splash -threads $(PNR_THREADS)

# The SRAM path reports run eight side by side, two threads each.
SRAM_PATHS_RUN = env PNR_SETTINGS=$(CLUSTER_PNR_SETTINGS) laypnr -exit -no_splash -threads 2

# TIMING, SIMULATION, EQUIVALENCE
STA_RUN = sta -exit -no_splash -no_init -threads $(PNR_THREADS)
SIM_RUN = poppy sim
EQ_RUN = eqcheck --config

# PICTURES
# The router draws nothing: OpenROAD reads the DEF and saves the picture.
PICTURE_RUN = env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init

# EXTRACTION
# OpenROAD's own extractor stands in for the router's where the router's
# was seen to read long nets light (flow/common/extract.tcl).
EXTRACT_RUN = openroad -exit -no_splash -no_init -threads $(PNR_THREADS)

# GDS
# KLayout's Python module merges the cell layouts with the routed DEF
GDS_RUN = $(PYTHON_EXE)

# CHECKS
# FLOW_CHECK FIGURES.. -- LOGS.. fails on a check that is missing or not 0
# in a stage's figures, and on a constraint that matched nothing in a log.
FLOW_CHECK = tools/check_flow.sh

# MUTANT PROOFS
# A mutant of the top, given as a patch, against the frozen RTL: eqcheck
# from reset with free registers, in both directions. Exit 0 proves the
# mutant equal at the ports, 1 shows a difference, 2 leaves it open.
# first_slot_hold is the sequencer's surviving mutant; first_slot_start
# changes the ports and must exit 1. Each takes 7 to 35 minutes and about
# 17 GB, and neither runs in CI or make signoff.
MUTANT_PROOFS := $(patsubst tools/mutants/%.patch,vdsp_cluster-mutant-%,$(wildcard tools/mutants/*.patch))
.PHONY: $(MUTANT_PROOFS)
$(MUTANT_PROOFS): vdsp_cluster-mutant-%: tools/mutants/%.patch
	SYNTH_LIBS="$(SYNTH_LIBS) $(SRAM_LIB)" SYNTH_LEFS="$(SYNTH_LEFS) $(SRAM_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC="$(CLUSTER_FUNC_SDC)" \
	tools/mutant_equiv.sh vdsp_cluster $< build/mutants/$* -- $(TILE_RTL) $(CLUSTER_RTL)
