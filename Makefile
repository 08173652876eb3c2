# ------------------------------------------------------------------------------
# Makefile : build, flow and checks of the converter block
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_ROOT   := $(CURDIR)
DESIGN_JSON ?= design.json
THREADS     ?= 4
BUILD       := build/udc
STAMPS      := $(BUILD)/stamps
LOGS        := $(BUILD)/logs
REPORTS     := $(BUILD)/reports

RTL_FILES   := $(shell jq -r '.files[]' $(DESIGN_JSON) | grep -v '^rtl/models/')
OPENROAD    := openroad -no_init -no_splash -threads $(THREADS) -exit
STAGE_ENV   := UDC_BUILD=$(BUILD)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the digest of its inputs changes, so a stage
# reruns after a change of content and not after a mere touch.
# CI runs several makes on one build folder at once, so each digest is written
# to a file of its own before it is compared.
define stamp
	@mkdir -p $(STAMPS)
	@new=$$(mktemp $(STAMPS)/$(1).XXXXXX); \
	{ md5sum $(2); echo '$(3)'; } | md5sum > $$new; \
	cmp -s $$new $(STAMPS)/$(1) && rm $$new || mv $$new $(STAMPS)/$(1)
endef

FLOW_SDC     := flow/constraints/udc_flow.sdc
COMMON_TCL   := flow/scripts/settings.tcl
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

.PHONY: FORCE
$(STAMPS)/synth: FORCE
	$(call stamp,synth,$(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/synth/udc_synth.tcl flow/constraints/udc_flow.sdc,$(DONT_USE))
$(STAMPS)/floorplan: FORCE
	$(call stamp,floorplan,$(COMMON_TCL) flow/scripts/floorplan.tcl flow/scripts/clock_gate_cleanup.tcl flow/scripts/scan_swap.tcl flow/scripts/macros.tcl flow/scripts/pins.tcl $(FLOW_SDC),)
$(STAMPS)/pdn: FORCE
	$(call stamp,pdn,$(COMMON_TCL) flow/scripts/pdn.tcl flow/scripts/pin_edge_straps.tcl,)
$(STAMPS)/global_place: FORCE
	$(call stamp,global_place,$(COMMON_TCL) flow/scripts/global_place.tcl flow/scripts/clock_controllers.tcl flow/scripts/scan_stitch.tcl,$(filter-out 1,$(GLOBAL_PLACE_DRIVEN)))
$(STAMPS)/resize: FORCE
	$(call stamp,resize,$(COMMON_TCL) flow/scripts/resize.tcl flow/scripts/scan_enable_tree.tcl,)
$(STAMPS)/place: FORCE
	$(call stamp,place,$(COMMON_TCL) flow/scripts/place.tcl,)
$(STAMPS)/cts: FORCE
	$(call stamp,cts,$(COMMON_TCL) flow/scripts/cts.tcl flow/scripts/clock_trunk.tcl $(FLOW_SDC),)
$(STAMPS)/cts_repair: FORCE
	$(call stamp,cts_repair,$(COMMON_TCL) flow/scripts/cts_repair.tcl flow/scripts/scan_reorder.tcl flow/scripts/clock_balance.tcl $(FLOW_SDC),)
$(STAMPS)/global_route: FORCE
	$(call stamp,global_route,$(COMMON_TCL) flow/scripts/global_route.tcl flow/scripts/sram_pin_tracks.tcl $(FLOW_SDC),)
$(STAMPS)/detail_route: FORCE
	$(call stamp,detail_route,$(COMMON_TCL) flow/scripts/detail_route.tcl,)
TRIM_INPUTS  := flow/scripts/settings.tcl flow/scripts/eco_trim.sh flow/scripts/eco_trim.tcl flow/scripts/seq_views.sh flow/scripts/eco_changes.tcl $(foreach mode,func shift capture,flow/constraints/udc_$(mode).sdc)
$(STAMPS)/eco: FORCE
	$(call stamp,eco,$(TRIM_INPUTS),$(TRIM_ROUNDS))
$(STAMPS)/eco_delay: FORCE
	$(call stamp,eco_delay,$(COMMON_TCL) flow/scripts/eco_delay.tcl flow/scripts/eco_changes.tcl $(FLOW_SDC),)
$(STAMPS)/eco_route: FORCE
	$(call stamp,eco_route,$(COMMON_TCL) flow/scripts/eco_route.tcl flow/scripts/eco_changes.tcl $(FLOW_SDC),)
$(STAMPS)/eco_trim: FORCE
	$(call stamp,eco_trim,$(TRIM_INPUTS),$(TRIM_ROUNDS))
$(STAMPS)/final: FORCE
	$(call stamp,final,$(COMMON_TCL) flow/scripts/final.tcl $(FLOW_SDC),)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	FLOW_ROOT=$(FLOW_ROOT) \
	WORK_HOME=$(FLOW_ROOT)/$(BUILD)/orfs \
	RTL_FILES="$(addprefix $(FLOW_ROOT)/,$(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE)" \
	NUM_CORES=$(THREADS)

SYNTH_RESULTS := $(BUILD)/orfs/results/asap7/udc/base
SYNTH_REPORTS := $(BUILD)/orfs/reports/asap7/udc/base

$(BUILD)/1_synth.v: $(STAMPS)/synth
	rm -rf $(BUILD)/orfs
	@mkdir -p $(LOGS) $(REPORTS)
	$(ORFS) $(FLOW_ROOT)/$(SYNTH_RESULTS)/1_2_yosys.v 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@
	cp $(SYNTH_REPORTS)/synth_stat.txt $(REPORTS)/synth_stat.txt
	grep -E "Chip area|cells$$" $(REPORTS)/synth_stat.txt | tail -3

# ------------------------------------------------------------------------------
# Physical stages
# ------------------------------------------------------------------------------

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan
	$(STAGE_ENV) $(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/pdn
	$(STAGE_ENV) $(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

# CI sets GLOBAL_PLACE_DRIVEN to 0, which leaves out the timing-driven and
# routability iterations of global placement (.ci/run says why).
GLOBAL_PLACE_DRIVEN ?= 1

$(BUILD)/4_global_place.odb: $(BUILD)/3_pdn.odb $(STAMPS)/global_place
	$(STAGE_ENV) UDC_PLACE_DRIVEN=$(GLOBAL_PLACE_DRIVEN) $(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(LOGS)/4_global_place.log

$(BUILD)/5_1_resize.odb: $(BUILD)/4_global_place.odb $(STAMPS)/resize
	$(STAGE_ENV) $(OPENROAD) flow/scripts/resize.tcl 2>&1 | tee $(LOGS)/5_1_resize.log

$(BUILD)/5_place.odb: $(BUILD)/5_1_resize.odb $(STAMPS)/place
	$(STAGE_ENV) $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(LOGS)/5_place.log

$(BUILD)/6_1_cts.odb: $(BUILD)/5_place.odb $(STAMPS)/cts
	$(STAGE_ENV) $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(LOGS)/6_1_cts.log

$(BUILD)/6_cts.odb: $(BUILD)/6_1_cts.odb $(STAMPS)/cts_repair
	$(STAGE_ENV) $(OPENROAD) flow/scripts/cts_repair.tcl 2>&1 | tee $(LOGS)/6_cts.log

$(BUILD)/7_global_route.odb: $(BUILD)/6_cts.odb $(STAMPS)/global_route
	$(STAGE_ENV) $(OPENROAD) flow/scripts/global_route.tcl 2>&1 | tee $(LOGS)/7_global_route.log

# The detailed router's memory grows with its threads. Run r12 peaked at
# 45.7 GB with 14 threads on a 47 GB machine; run r13b's first two
# iterations at 10 threads stayed under 20.3 GB. It is pinned at 10.
ROUTE_THREADS ?= 10
$(BUILD)/8_route.odb: $(BUILD)/7_global_route.odb $(STAMPS)/detail_route
	$(STAGE_ENV) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/scripts/detail_route.tcl 2>&1 | tee $(LOGS)/8_route.log

$(BUILD)/8_route.spef: $(BUILD)/8_route.odb flow/scripts/extract.tcl
	$(STAGE_ENV) $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(LOGS)/8_extract.log

# The routed ECO, judged in every mode at SS, TT and FF with one timing
# session a mode and corner (eco_trim.tcl says why): flavour swaps on the
# routed database (9_1), delay cells in front of the hold endpoints that the
# swaps leave (9_2), their route (9_eco; the router is not started when no
# cell was added) and swaps again on the new route (9_3). Each trim runs in
# rounds until one finds nothing to swap (reports/9_1_eco_swap.txt and
# reports/9_3_eco_trim.txt).
TRIM_ROUNDS ?= 4
TRIM_JOBS   ?= 9

$(BUILD)/9_1_eco_swap.odb: $(BUILD)/8_route.odb $(BUILD)/8_route.spef $(STAMPS)/eco
	flow/scripts/eco_trim.sh $(BUILD) 8_route 9_1_eco_swap $(TRIM_ROUNDS) $(TRIM_JOBS)

$(BUILD)/9_2_eco_placed.odb: $(BUILD)/9_1_eco_swap.odb $(STAMPS)/eco_delay
	$(STAGE_ENV) $(OPENROAD) flow/scripts/eco_delay.tcl 2>&1 | tee $(LOGS)/9_2_eco_placed.log

$(BUILD)/9_eco.odb: $(BUILD)/9_2_eco_placed.odb $(STAMPS)/eco_route
	$(STAGE_ENV) UDC_ROUTE_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/scripts/eco_route.tcl 2>&1 | tee $(LOGS)/9_eco.log

$(BUILD)/9_3_eco_trim.odb: $(BUILD)/9_eco.odb $(STAMPS)/eco_trim
	flow/scripts/eco_trim.sh $(BUILD) 9_eco 9_3_eco_trim $(TRIM_ROUNDS) $(TRIM_JOBS)

FINAL := $(BUILD)/final

$(FINAL)/udc.odb: $(BUILD)/9_3_eco_trim.odb $(STAMPS)/final
	$(STAGE_ENV) $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(LOGS)/final.log

$(FINAL)/udc.v $(FINAL)/udc_pg.v $(FINAL)/udc.spef $(FINAL)/udc.def: $(FINAL)/udc.odb
	test -s $@

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# KLayout finds the LEFs named in its technology file relative to the DEF, so
# a run-time copy of the platform's file is made with absolute paths.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach master,fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(master).lef)
KLAYOUT_GDS  := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FINAL)/klayout.lyt: $(FINAL)/udc.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ \
	  --lef-files $(abspath $(KLAYOUT_LEFS)) \
	  --reference-dir $(abspath $(FINAL)) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*map)

# KLayout loses the end extension of a wire that the router ends with a
# short zero-extension step, so the GDS is streamed from a cleaned copy.
$(FINAL)/udc_gds.def: $(FINAL)/udc.def flow/scripts/def_for_gds.py
	python3 flow/scripts/def_for_gds.py $(FINAL)/udc.def $@

# The fakeram cells have no layout, so their GDS cells are left empty.
$(FINAL)/udc.gds: $(FINAL)/udc_gds.def $(FINAL)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=udc_top \
	  -rd in_def=$(FINAL)/udc_gds.def \
	  -rd in_files="$(KLAYOUT_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(FINAL)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log
	test -s $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

MODES        := func shift capture
VIEW_CORNERS := SS FF
HANDOFF_SDC  := $(foreach mode,$(MODES),$(FINAL)/sdc/udc_$(mode).sdc)
VIEW_LIBS    := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(FINAL)/udc_$(mode)_$(corner).lib))
RUN          ?= commit $(shell git rev-parse --short HEAD)

$(FINAL)/udc.lef: $(FINAL)/udc.odb flow/scripts/abstract.tcl
	$(STAGE_ENV) $(OPENROAD) flow/scripts/abstract.tcl > $(LOGS)/abstract.log 2>&1
	test -s $@

$(FINAL)/sdc/udc_%.sdc: $(FINAL)/udc.odb $(FINAL)/udc.spef flow/constraints/udc_%.sdc flow/scripts/handoff_sdc.tcl $(COMMON_TCL)
	$(STAGE_ENV) UDC_MODE=$* $(OPENROAD) flow/scripts/handoff_sdc.tcl > $(LOGS)/handoff_sdc_$*.log 2>&1
	test -s $@

# One session per mode and corner, each timed from its mode's hand-off SDC
.SECONDEXPANSION:
$(FINAL)/udc_%.lib: $(FINAL)/udc.odb $(FINAL)/udc.spef $(FINAL)/sdc/udc_$$(word 1,$$(subst _, ,$$*)).sdc flow/scripts/views.tcl $(COMMON_TCL)
	$(STAGE_ENV) UDC_MODE=$(word 1,$(subst _, ,$*)) UDC_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/scripts/views.tcl > $(LOGS)/views_$*.log 2>&1
	test -s $@

$(FINAL)/pin_order.rst: $(FINAL)/udc.odb scripts/pin_order.tcl
	UDC_PIN_DB=$< UDC_PIN_ORDER=$@ UDC_RUN="$(RUN)" $(OPENROAD) scripts/pin_order.tcl > $(LOGS)/pin_order.log 2>&1
	test -s $@

VIEWS := $(FINAL)/udc.gds $(FINAL)/udc.lef $(VIEW_LIBS) $(HANDOFF_SDC) \
	$(FINAL)/udc.v $(FINAL)/udc_pg.v $(FINAL)/udc.spef $(FINAL)/pin_order.rst

# The committed table is refreshed from a release run, named by RUN.
.PHONY: pin-order-doc
pin-order-doc: $(FINAL)/udc.odb scripts/pin_order.tcl
	UDC_PIN_DB=$< UDC_PIN_ORDER=doc/pin_order.rst UDC_RUN="$(RUN)" $(OPENROAD) scripts/pin_order.tcl

# ------------------------------------------------------------------------------
# Hand-off views read back
# ------------------------------------------------------------------------------

# Each view is read once by the tool that consumes it: LEF and Liberty in
# OpenROAD with a small top, each mode's SDC against the final netlist, and
# the GDS in KLayout. A timer warning in an SDC session, such as a name that
# matches nothing, fails it like an error. Every reader runs, and the target
# fails at the end.
VIEWS_DIR  ?= $(FINAL)
VIEWS_READ ?= $(REPORTS)/views_read

.PHONY: views-read views-read-bad
views-read:
	@rm -rf $(VIEWS_READ)
	@mkdir -p $(VIEWS_READ)
	status=0; \
	UDC_VIEWS=$(VIEWS_DIR) UDC_VIEWS_READ=$(VIEWS_READ) $(OPENROAD) scripts/read_abstract.tcl > $(VIEWS_READ)/abstract.log 2>&1 || status=1; \
	for mode in $(MODES); do \
	  log=$(VIEWS_READ)/sdc_$$mode.log; \
	  $(STAGE_ENV) UDC_VIEWS=$(VIEWS_DIR) UDC_VIEWS_READ=$(VIEWS_READ) UDC_MODE=$$mode $(OPENROAD) scripts/read_handoff_sdc.tcl > $$log 2>&1 || status=1; \
	  if grep -E '^\[(WARNING|ERROR) STA' $$log; then echo "FAIL  timer warnings in $$log"; status=1; fi; \
	  grep -q '^DONE' $$log || { echo "FAIL  udc_$$mode.sdc not read to the end, see $$log"; status=1; }; \
	done; \
	$(PYTHON_EXE) scripts/read_gds.py $(VIEWS_DIR)/udc.gds $(VIEWS_DIR)/udc.lef > $(VIEWS_READ)/gds.log 2>&1 || status=1; \
	grep -h -E '^(lef|lib|top|netlist|sdc|gds|PASS|FAIL|DONE|Error)' $(VIEWS_READ)/*.log; \
	exit $$status

# A LEF without one pin, with another height and an outline that leaves
# layout outside it, and a functional SDC that names a port that does not
# exist, must fail the read-back.
BAD_VIEWS := build/check-bad/views

views-read-bad:
	@rm -rf $(BAD_VIEWS) $(BAD_VIEWS)_read
	@mkdir -p $(BAD_VIEWS)/sdc
	for view in udc.gds udc.v udc.spef $(notdir $(VIEW_LIBS)); do ln -s $(abspath $(FINAL))/$$view $(BAD_VIEWS)/$$view; done
	for mode in shift capture; do ln -s $(abspath $(FINAL))/sdc/udc_$$mode.sdc $(BAD_VIEWS)/sdc/udc_$$mode.sdc; done
	sed -e '/^  PIN vin_valid$$/,/^  END vin_valid$$/d' -e 's/^  SIZE \(.*\) BY .* ;/  SIZE \1 BY 300.000 ;/' \
	  -e 's/POLYGON .* ;/POLYGON 0.000 0.000  0.000 10.000  10.000 10.000  10.000 0.000 ;/' $(FINAL)/udc.lef > $(BAD_VIEWS)/udc.lef
	sed -e 's/\[get_ports scan_enable\]/[get_ports scan_enabled]/' $(FINAL)/sdc/udc_func.sdc > $(BAD_VIEWS)/sdc/udc_func.sdc
	if $(MAKE) --no-print-directory views-read VIEWS_DIR=$(BAD_VIEWS) VIEWS_READ=$(BAD_VIEWS)_read; then \
	  echo "views-read passed bad views"; exit 1; \
	fi
	grep -q '^FAIL  udc_func_SS pins differ from the LEF: 0 missing' $(BAD_VIEWS)_read/abstract.log
	grep -q 'scan_enabled' $(BAD_VIEWS)_read/sdc_func.log
	grep -q '^FAIL  bbox' $(BAD_VIEWS)_read/gds.log
	grep -q '^FAIL  shapes in the notch' $(BAD_VIEWS)_read/gds.log

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

PLACE_REPORTS := $(REPORTS)/timing_5_place_udc_func.txt $(REPORTS)/timing_5_place_udc_capture.txt

$(REPORTS)/timing_5_place_%.txt: $(BUILD)/5_place.odb flow/constraints/%.sdc flow/scripts/report_timing.tcl
	$(STAGE_ENV) UDC_STAGE=5_place UDC_SDC=flow/constraints/$*.sdc $(OPENROAD) flow/scripts/report_timing.tcl > $(LOGS)/timing_5_place_$*.log 2>&1
	head -4 $@

$(REPORTS)/endpoints_5_1_resize_%.txt: $(BUILD)/5_1_resize.odb flow/constraints/%.sdc flow/scripts/endpoints.tcl
	$(STAGE_ENV) UDC_STAGE=5_1_resize UDC_SDC=flow/constraints/$*.sdc $(OPENROAD) flow/scripts/endpoints.tcl > $(LOGS)/endpoints_5_1_resize_$*.log 2>&1
	head -30 $@

$(REPORTS)/congestion.png: $(BUILD)/5_place.odb flow/scripts/images.tcl
	UDC_BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/scripts/images.tcl > $(LOGS)/images.log 2>&1
	test -s $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: synth floorplan pdn global_place resize place cts global_route route eco final gds views signoff images ci-flow check-floorplan check-floorplan-bad eco-guard-bad eco-trim-bad clean

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_global_place.odb
resize: $(BUILD)/5_1_resize.odb $(REPORTS)/endpoints_5_1_resize_udc_func.txt
place: $(BUILD)/5_place.odb $(PLACE_REPORTS)
images: $(REPORTS)/congestion.png
cts: $(BUILD)/6_cts.odb
global_route: $(BUILD)/7_global_route.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/9_3_eco_trim.odb
final: $(FINAL)/udc.odb
gds: $(FINAL)/udc.gds
views: $(VIEWS)

# ------------------------------------------------------------------------------
# Own checks on the final design
# ------------------------------------------------------------------------------

include tests/measure.mk
include tests/unit.mk
include tests/netlist_sims.mk

.PHONY: measure-all checks-bad
measure-all: clock-report slvt-share utilization ir-sources
checks-bad: clock-report-bad slvt-share-bad utilization-bad ir-sources-bad netlist-sims-bad eco-guard-bad eco-trim-bad unit-bad views-read-bad

# The whole flow from a clean checkout, the hand-off views, the project's own
# checks and the sign-off command. It takes hours, so it is not part of CI.
# The sign-off run reads only the synthesized netlist, the final database and
# the GDS, so it starts once the GDS is written and runs beside the views and
# the own checks (SIGNOFF_JOBS plus two sessions of two threads fit the
# machine's 15 cores). --record writes the run's figures to runs/signoff.csv.
# Every check runs even after one has failed, and the target fails at the end.
SIGNOFF_JOBS ?= 10
SIGNOFF_OUT  ?= build/signoff-full

signoff: $(FINAL)/udc.gds
	@mkdir -p $(LOGS)
	status=0; \
	signoff run signoff/udc.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) > $(LOGS)/signoff.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory -k -j 2 views THREADS=2 || status=1; \
	$(MAKE) --no-print-directory -k measure-all netlist-sims views-read THREADS=2 || status=1; \
	wait $$run || status=1; \
	cat $(LOGS)/signoff.log; \
	exit $$status

# Each SDC is read alone on the placed database, in parallel under make -j.
# A warning from the timer (a name that matches nothing, say) fails the run
# like an error.
CI_MODES := udc_flow udc_func udc_shift udc_capture

$(REPORTS)/ci_%.pass: $(BUILD)/4_global_place.odb flow/constraints/%.sdc flow/scripts/ci_checks.tcl
	@mkdir -p $(REPORTS)
	$(STAGE_ENV) UDC_STAGE=4_global_place UDC_SDC=flow/constraints/$*.sdc \
	  $(OPENROAD) flow/scripts/ci_checks.tcl > $(LOGS)/ci_$*.log 2>&1 || { grep -E '^(FAIL|Error)' $(LOGS)/ci_$*.log | head -40; exit 1; }
	! grep -E '^\[(WARNING|ERROR) STA' $(LOGS)/ci_$*.log
	grep '^PASS' $(LOGS)/ci_$*.log > $@

ci-flow: $(foreach mode,$(CI_MODES),$(REPORTS)/ci_$(mode).pass)

check-floorplan: $(BUILD)/4_global_place.odb
	UDC_CHECK_DB=$(BUILD)/4_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The kept bad case must fail the check, so this target fails if it passes.
check-floorplan-bad:
	@mkdir -p build/check-bad
	UDC_BAD_DB=build/check-bad/bad.odb $(OPENROAD) tests/cases/floorplan_bad/make_bad.tcl > build/check-bad/make_bad.log 2>&1
	if UDC_CHECK_DB=build/check-bad/bad.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/check-bad/check.log; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	grep -c '^FAIL' build/check-bad/check.log
	grep -q '^FAIL  chain' build/check-bad/check.log

# The ECO guard must refuse a resized, moved, new and removed cell on a small
# design, and a delay cell anywhere but in front of a hold endpoint.
eco-guard-bad:
	@mkdir -p build/check-bad
	$(OPENROAD) tests/cases/eco_swap_bad/check.tcl 2>&1 | tee build/check-bad/eco_guard.log
	grep -q '^eco guard: 4 bad edits refused' build/check-bad/eco_guard.log
	$(OPENROAD) tests/cases/eco_delay_bad/check.tcl 2>&1 | tee build/check-bad/eco_delay_guard.log
	grep -q '^eco delay guard: 6 bad edits refused' build/check-bad/eco_delay_guard.log

# The flavour trim must refuse a sequential view that lacks one of the clock
# gates' arc conditions, a set of lists that misses a mode or corner, and a
# list with a line it does not know; the delay cells' stage, a set of lists
# that misses one and a list without the data pins' slack.
TRIM_BAD := build/check-bad/trim

eco-trim-bad:
	@rm -rf $(TRIM_BAD) && mkdir -p $(TRIM_BAD)/kit $(TRIM_BAD)/lists
	for flavour in LVT RVT SLVT; do cp $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$${flavour}_SS_nldm_220123.lib $(TRIM_BAD)/kit/; done
	awk '/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && !done { done = 1; next } { print }' \
	  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib > $(TRIM_BAD)/kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
	if flow/scripts/seq_views.sh $(TRIM_BAD)/kit $(TRIM_BAD)/lib SS > $(TRIM_BAD)/seq_views.log 2>&1; then \
	  echo "seq_views.sh passed a view without one clock gate condition"; exit 1; fi
	grep -q '^seq_views: 9 arc conditions dropped from .*SEQ_RVT_SS' $(TRIM_BAD)/seq_views.log
	for list in 1 2 3 4 5 6 7 8; do printf 'worst\tfunc\tSS\t0\t0\t0\t0\ncell\tu1\tINVx1_ASAP7_75t_R\t1e-11\t1e-11\n' > $(TRIM_BAD)/lists/$$list.tsv; done
	if UDC_TRIM_STEP=apply UDC_TRIM_TSV="$$(ls $(TRIM_BAD)/lists/*.tsv)" UDC_TRIM_DB=none UDC_TRIM_OUT_DB=$(TRIM_BAD)/out.odb \
	  $(OPENROAD) flow/scripts/eco_trim.tcl > $(TRIM_BAD)/lists.log 2>&1; then \
	  echo "eco_trim.tcl passed eight lists"; exit 1; fi
	grep -q 'eco trim: 8 lists, one for each of 3 modes at 3 corners expected' $(TRIM_BAD)/lists.log
	printf 'worst\tfunc\tSS\t0\t0\t0\t0\nslack\tu1\t0\n' > $(TRIM_BAD)/lists/9.tsv
	if UDC_TRIM_STEP=apply UDC_TRIM_TSV="$$(ls $(TRIM_BAD)/lists/*.tsv)" UDC_TRIM_DB=none UDC_TRIM_OUT_DB=$(TRIM_BAD)/out.odb \
	  $(OPENROAD) flow/scripts/eco_trim.tcl > $(TRIM_BAD)/line.log 2>&1; then \
	  echo "eco_trim.tcl passed a list with an unknown line"; exit 1; fi
	grep -q 'eco trim: .*9.tsv has an unknown line' $(TRIM_BAD)/line.log
	mkdir -p $(TRIM_BAD)/delay/9_1_eco_swap.trim
	for list in 1 2 3 4 5 6 7 8; do printf 'worst\tfunc\tSS\t0\t0\t0\t0\npin\tu1/D\t1e-10\t1e-11\n' > $(TRIM_BAD)/delay/9_1_eco_swap.trim/last.$$list.tsv; done
	if UDC_BUILD=$(TRIM_BAD)/delay $(OPENROAD) flow/scripts/eco_delay.tcl > $(TRIM_BAD)/delay_lists.log 2>&1; then \
	  echo "eco_delay.tcl passed eight lists"; exit 1; fi
	grep -q 'eco delay: 8 lists of the first trim' $(TRIM_BAD)/delay_lists.log
	printf 'worst\tfunc\tSS\t0\t0\t0\t0\nhold\tu1/D\t-1e-11\n' > $(TRIM_BAD)/delay/9_1_eco_swap.trim/last.9.tsv
	if UDC_BUILD=$(TRIM_BAD)/delay $(OPENROAD) flow/scripts/eco_delay.tcl > $(TRIM_BAD)/delay_pins.log 2>&1; then \
	  echo "eco_delay.tcl passed a list without data pins"; exit 1; fi
	grep -q 'eco delay: .*lists no register data pin' $(TRIM_BAD)/delay_pins.log
	@echo "eco trim guard: 5 bad inputs refused"

clean:
	rm -rf $(BUILD) build/check-bad
