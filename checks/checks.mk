# OWN CHECKS
CHECKS := build/checks$(G)
CHECK_CORNERS := slow:ss typical:tt fast:ff
CHECK_TIMEOUT := 1800
CHECK_MACROS := --macro vdsp_tile --macro fakeram_256x64

# LAYOUTS UNDER CHECK
# CHECK_STAGE=final takes the routed netlists, DEFs and parasitics, which
# CHECK_TILE_SPEF and CHECK_CLUSTER_SPEF name with CORNER for ss, tt or ff:
# the tile's own extraction, and the top's from OpenROAD's extractor, which
# the top's recovery reads too, since the router's read the spine's long
# nets light.
# Any other stage takes netlists written from that stage's databases, with
# parasitics estimated from their placement, which only stages from the
# clock tree on can time.
CHECK_STAGE ?= final
CHECK_TILE_LEF ?= $(TILE_VIEW_LEF)
ifeq ($(CHECK_STAGE),final)
CHECK_TILE_NETLIST ?= $(TILE)/views/vdsp_tile.v
CHECK_TILE_DEF ?= $(TILE)/final.def
CHECK_TILE_SPEF ?= $(TILE)/views/vdsp_tile_CORNER.spef
CHECK_CLUSTER_NETLIST ?= $(CLUSTER)/final.v
CHECK_CLUSTER_DEF ?= $(CLUSTER)/final.def
CHECK_CLUSTER_SPEF ?= $(CLUSTER)/final_rcx.spef
CHECK_LAYOUTS =
CHECK_INPUTS = $(CLUSTER)/final_rcx.spef
else
CHECK_TILE_NETLIST = $(CHECKS)/$(CHECK_STAGE)/vdsp_tile.v
CHECK_TILE_DEF = $(TILE)/$(CHECK_STAGE).def
CHECK_TILE_SPEF = $(CHECKS)/$(CHECK_STAGE)/vdsp_tile.spef
CHECK_CLUSTER_NETLIST = $(CHECKS)/$(CHECK_STAGE)/vdsp_cluster.v
CHECK_CLUSTER_DEF = $(CLUSTER)/$(CHECK_STAGE).def
CHECK_CLUSTER_SPEF = $(CHECKS)/$(CHECK_STAGE)/vdsp_cluster.spef
CHECK_LAYOUTS = for level in vdsp_tile vdsp_cluster; do \
	  LAYOUT=build/$$level$(G)/$(CHECK_STAGE).odb NETLIST_OUTPUT=$(CHECKS)/$(CHECK_STAGE)/$$level.v \
	  SPEF_OUTPUT=$(CHECKS)/$(CHECK_STAGE)/$$level.spef \
	  $(PNR_RUN) checks/estimated_parasitics.tcl > $(CHECKS)/$(CHECK_STAGE)/$$level.log 2>&1; \
	done
endif

# Chain lengths from the DEF by the floorplan check's own trace
tile_chains = $(FLOORPLAN_CHECK) vdsp_tile $(CHECK_TILE_DEF) --chains --setup flow/vdsp_tile/setup.tcl $(KIT_LEFS) \
  | sed -n 's/^chains //p' | tr ' ' ,
cluster_chains = $(FLOORPLAN_CHECK) vdsp_cluster $(CHECK_CLUSTER_DEF) --chains --setup flow/vdsp_cluster/setup.tcl \
  --tile-chains "$$($(tile_chains))" $(KIT_LEFS) --lef $(SRAM_LEF) --lef $(CHECK_TILE_LEF) | sed -n 's/^chains //p' | tr ' ' ,

.PHONY: check-scan-tile check-scan-cluster check-reset check-reset-netlist check-flat-timing check-vt \
  check-vt-leakage check-vt-eco check-flat-timing-eco check-selftest check-views

# TIMING VIEWS
# Every data input of both levels' views, frozen and recovered, has setup
# and hold, scan_en among them
check-views: $(TILE_VIEWS) $(TILE_ECO_VIEWS) $(CLUSTER_VIEWS) vdsp_cluster-eco-views
	@mkdir -p $(CHECKS)
	python3 checks/view_pins.py --require scan_en $(filter %.lib,$^ $(CLUSTER_ECO_VIEWS)) > $(CHECKS)/view_pins.txt; \
	  status=$$?; cat $(CHECKS)/view_pins.txt; exit $$status

# SCAN SHIFT
check-scan-tile:
	@mkdir -p $(CHECKS)/$(CHECK_STAGE)
	$(CHECK_LAYOUTS)
	python3 checks/scan_shift.py vdsp_tile $(CHECK_TILE_NETLIST) --chains 2 --expect "$$($(tile_chains))" \
	  --work $(CHECKS)/scan_tile --timeout $(CHECK_TIMEOUT)

check-scan-cluster:
	@mkdir -p $(CHECKS)/$(CHECK_STAGE)
	$(CHECK_LAYOUTS)
	python3 checks/scan_shift.py vdsp_cluster $(CHECK_CLUSTER_NETLIST) --tile-netlist $(CHECK_TILE_NETLIST) \
	  --chains 16 --expect "$$($(cluster_chains))" --work $(CHECKS)/scan_cluster --timeout $(CHECK_TIMEOUT)

# RESET IN FOUR STATES
# Traffic of the alternating reads, which the result merge serves, and of a
# matched filter
RESET_CASES := --case alternating --case mf_small
check-reset:
	python3 checks/reset_xcheck.py --rtl $(CLUSTER_RTL) $(filter-out $(CLUSTER_RTL),$(TILE_RTL)) $(RESET_CASES) \
	  --work $(CHECKS)/reset_rtl --timeout $(CHECK_TIMEOUT)

check-reset-netlist:
	@mkdir -p $(CHECKS)/$(CHECK_STAGE)
	$(CHECK_LAYOUTS)
	python3 checks/reset_xcheck.py --netlist $(CHECK_CLUSTER_NETLIST) --tile-netlist $(CHECK_TILE_NETLIST) \
	  $(RESET_CASES) --work $(CHECKS)/reset_netlist --timeout $(CHECK_TIMEOUT)

# FLAT TIMING
# One session a corner; every corner runs, and any that fails or gives no
# verdict fails the target.
check-flat-timing: $(CHECK_INPUTS)
	@mkdir -p $(CHECKS)/$(CHECK_STAGE) $(CHECKS)/flat_$(CHECK_STAGE)
	$(CHECK_LAYOUTS)
	status=0; \
	for pair in $(CHECK_CORNERS); do \
	  corner=$${pair%%:*}; \
	  log=$(CHECKS)/flat_$(CHECK_STAGE)/$$corner.log; \
	  rm -f $(CHECKS)/flat_$(CHECK_STAGE)/flat_$${corner}_*; \
	  FLAT_CORNER=$$corner FLAT_REPORTS=$(CHECKS)/flat_$(CHECK_STAGE) FLAT_SDC=$(CLUSTER_FUNC_SDC) \
	  FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) FLAT_TOP_NETLIST=$(CHECK_CLUSTER_NETLIST) \
	  FLAT_TILE_SPEF=$(subst CORNER,$${pair##*:},$(CHECK_TILE_SPEF)) \
	  FLAT_TOP_SPEF=$(subst CORNER,$${pair##*:},$(CHECK_CLUSTER_SPEF)) \
	  timeout $(CHECK_TIMEOUT) $(PNR_RUN) checks/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep '^flat ' $$log || echo "flat timing $$corner: no verdict, see $$log"; \
	  grep -q "^flat timing $$corner: PASS$$" $$log || status=1; \
	done; \
	echo "flat timing of stage $(CHECK_STAGE): $$(test $$status -eq 0 && echo PASS || echo FAIL)"; \
	exit $$status

# VT MIX
# Every stage of both levels that has a database. After the leakage
# recovery, RVT must also hold its share at each level.
uniq = $(if $(1),$(firstword $(1)) $(call uniq,$(filter-out $(firstword $(1)),$(1))))
VT_STAGES = $(call uniq,$(patsubst finish,final,$(filter-out synth,$(TILE_STAGES) $(CLUSTER_STAGES) clock final)))
vt_layouts = $(1)/synth=build/$(1)$(G)/synth.v \
  $(foreach stage,$(VT_STAGES),$(if $(wildcard build/$(1)$(G)/$(stage).def),$(1)/$(stage)=build/$(1)$(G)/$(stage).def))
check-vt:
	@mkdir -p $(CHECKS)
	python3 checks/vt_mix.py $(call vt_layouts,vdsp_tile) $(call vt_layouts,vdsp_cluster) $(CHECK_MACROS) \
	  --report $(CHECKS)/vt_mix.txt

check-vt-leakage:
	@mkdir -p $(CHECKS)
	python3 checks/vt_mix.py vdsp_tile/$(CHECK_STAGE)=$(CHECK_TILE_DEF) vdsp_cluster/$(CHECK_STAGE)=$(CHECK_CLUSTER_DEF) \
	  $(CHECK_MACROS) --min-rvt 30 --report $(CHECKS)/vt_leakage.txt

# The leakage recovery of both levels, each on its own database
check-vt-eco:
	@mkdir -p $(CHECKS)
	python3 checks/vt_mix.py vdsp_tile/frozen=$(TILE)/final.def vdsp_tile/eco=$(TILE_ECO)/final.def \
	  vdsp_cluster/frozen=$(CLUSTER)/final.def vdsp_cluster/eco=$(CLUSTER_ECO)/final.def $(CHECK_MACROS) \
	  --min-rvt 30 --report $(CHECKS)/vt_eco.txt

# Flat timing of the recovered pair: the recovered top with the recovered
# tile's routed netlist and parasitics in each copy. The top's recovery
# keeps every wire, so the frozen top's extraction holds for it.
check-flat-timing-eco: $(TILE_ECO_VIEWS) $(CLUSTER_ECO)/final.odb $(CLUSTER)/final_rcx.spef
	$(MAKE) check-flat-timing CHECKS=$(CHECKS)/eco CHECK_TILE_NETLIST=$(TILE_ECO)/views/vdsp_tile.v \
	  CHECK_TILE_SPEF=$(TILE_ECO)/views/vdsp_tile_CORNER.spef CHECK_CLUSTER_NETLIST=$(CLUSTER_ECO)/final.v \
	  CHECK_CLUSTER_SPEF=$(CLUSTER)/final_rcx.spef

# SELF-TEST
# Each check must fail, and for the planted reason, on a bad copy of its
# input: a tile netlist with one scan flop's enable tied low (the trace
# still passes, the shift does not), a run cut short, lengths that the
# trace does not match, a DEF whose RVT cells became SLVT and then LVT, a
# missing DEF, an input stream whose ready no longer waits for the reset
# register, a netlist's reset run cut short, and flat timing with the
# tile's parasitics cut to one net, then missing.
SELFTEST := $(CHECKS)/selftest
check-selftest:
	@mkdir -p $(CHECKS)/$(CHECK_STAGE) $(SELFTEST)
	$(CHECK_LAYOUTS)
	awk -v tied=".SE(1'b0)" '!done && /^ *SDFH/ { flop = 1 } flop && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, tied); done = 1 } \
	  { print }' $(CHECK_TILE_NETLIST) > $(SELFTEST)/scan_enable_low.v
	grep -q ".SE(1'b0)" $(SELFTEST)/scan_enable_low.v
	! python3 checks/scan_shift.py vdsp_tile $(SELFTEST)/scan_enable_low.v --chains 2 --work $(SELFTEST)/scan \
	  > $(SELFTEST)/scan.log 2>&1
	grep -E '^chain [01]: length [0-9]+, first known after -1 shifts, [1-9][0-9]* mismatches.*FAIL$$' $(SELFTEST)/scan.log
	! python3 checks/scan_shift.py vdsp_tile $(CHECK_TILE_NETLIST) --chains 2 --work $(SELFTEST)/scan_short \
	  --timeout 1 > $(SELFTEST)/scan_short.log 2>&1
	grep -E '^chain 0: no result in the simulation$$' $(SELFTEST)/scan_short.log
	! python3 checks/scan_shift.py vdsp_tile $(CHECK_TILE_NETLIST) --chains 2 --expect 1,1 --work $(SELFTEST)/scan_expect \
	  > $(SELFTEST)/scan_expect.log 2>&1
	grep -E '^error: traced lengths differ from those expected: \[1, 1\]$$' $(SELFTEST)/scan_expect.log
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_TILE_DEF) > $(SELFTEST)/slvt.def
	! python3 checks/vt_mix.py $(SELFTEST)/slvt.def $(CHECK_MACROS) > $(SELFTEST)/vt.log
	grep -E 'FAIL SLVT [0-9.]+% over 35%' $(SELFTEST)/vt.log
	sed 's/_ASAP7_75t_R /_ASAP7_75t_L /' $(CHECK_TILE_DEF) > $(SELFTEST)/lvt.def
	! python3 checks/vt_mix.py $(SELFTEST)/lvt.def $(CHECK_MACROS) --min-rvt 30 > $(SELFTEST)/vt_leakage.log
	grep -E 'FAIL RVT 0.0% under 30%' $(SELFTEST)/vt_leakage.log
	! python3 checks/vt_mix.py $(SELFTEST)/missing.def $(CHECK_MACROS) > $(SELFTEST)/vt_missing.log
	grep -E 'FAIL cannot be read' $(SELFTEST)/vt_missing.log
	sed 's/assign s_axis_tready = ready && [a-z_]*;/assign s_axis_tready = ready;/' rtl/vdsp_axis_in.sv \
	  > $(SELFTEST)/vdsp_axis_in.sv
	grep -q 'assign s_axis_tready = ready;' $(SELFTEST)/vdsp_axis_in.sv
	! python3 checks/reset_xcheck.py --rtl $(patsubst rtl/vdsp_axis_in.sv,$(SELFTEST)/vdsp_axis_in.sv,$(CLUSTER_RTL)) \
	  $(filter-out $(CLUSTER_RTL),$(TILE_RTL)) --case alternating --work $(SELFTEST)/reset > $(SELFTEST)/reset.log
	grep -E '^alternating: unknown cycles s_axis_tready [1-9]' $(SELFTEST)/reset.log
	! python3 checks/reset_xcheck.py --netlist $(CHECK_CLUSTER_NETLIST) --tile-netlist $(CHECK_TILE_NETLIST) \
	  --case alternating --work $(SELFTEST)/reset_short --timeout 2 > $(SELFTEST)/reset_short.log
	grep -E '^alternating: FAIL \(simulation ended with 124' $(SELFTEST)/reset_short.log
	awk '/^\*D_NET/ { nets++ } nets < 2' $(subst CORNER,ss,$(CHECK_TILE_SPEF)) > $(SELFTEST)/one_net.spef
	for spef in one_net missing; do \
	  if env FLAT_CORNER=slow FLAT_REPORTS=$(SELFTEST)/flat_$$spef FLAT_SDC=$(CLUSTER_FUNC_SDC) \
	    FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) FLAT_TOP_NETLIST=$(CHECK_CLUSTER_NETLIST) \
	    FLAT_TILE_SPEF=$(SELFTEST)/$$spef.spef FLAT_TOP_SPEF=$(subst CORNER,ss,$(CHECK_CLUSTER_SPEF)) \
	    timeout $(CHECK_TIMEOUT) $(PNR_RUN) checks/flat_timing.tcl > $(SELFTEST)/flat_$$spef.log 2>&1; then \
	    echo "flat timing passed with $$spef.spef"; exit 1; \
	  fi; \
	done
	grep -E '^flat timing slow: FAIL .*[0-9]+ loaded nets without parasitics' $(SELFTEST)/flat_one_net.log
	! grep -q '^flat timing' $(SELFTEST)/flat_missing.log
	@echo "self-test: every check failed on its bad input"
