# ------------------------------------------------------------------------------
# measure.mk : clock, SLVT, utilization and IR feed-point checks
# ------------------------------------------------------------------------------

DB           ?= build/udc/final/udc.odb
SPEF_SS      ?= $(dir $(DB))udc.spef
SPEF_FF      ?= $(dir $(DB))udc.spef
THREADS      ?= 4
OPENROAD     ?= openroad -no_init -no_splash -threads $(THREADS) -exit
MEASURE      := build/measure
CLOCK_REPORT := build/udc/reports/clock_report.txt
POWER_TOML   := signoff/udc.power.toml

.PHONY: clock-report slvt-share utilization ir-sources
.PHONY: clock-report-bad slvt-share-bad utilization-bad ir-sources-bad

# ------------------------------------------------------------------------------
# Checks on the design
# ------------------------------------------------------------------------------

# Where a domain's insertion goes, branch by branch (a diagnostic; it judges
# nothing): make clock-branches DB=build/udc/6_1_cts.odb BRANCH_MODE=func BRANCH_CORNER=SS
BRANCH_MODE    ?= func
BRANCH_CORNER  ?= SS
BRANCH_DOMAIN  ?= core
BRANCH_ROWS    ?= 40
BRANCH_TRACE   ?= 5
.PHONY: clock-branches
clock-branches:
	@mkdir -p $(MEASURE)/branches
	UDC_MEASURE_DB=$(DB) UDC_MODE=$(BRANCH_MODE) UDC_CORNER=$(BRANCH_CORNER) UDC_SDC=flow/constraints/udc_$(BRANCH_MODE).sdc \
	  UDC_SPEF=$(SPEF_$(BRANCH_CORNER)) UDC_CLOCK_ROWS=$(MEASURE)/branches/rows.txt \
	  UDC_BRANCH_DOMAIN=$(BRANCH_DOMAIN) UDC_BRANCH_ROWS=$(BRANCH_ROWS) UDC_BRANCH_TRACE=$(BRANCH_TRACE) \
	  $(OPENROAD) scripts/clock_branches.tcl > $(MEASURE)/branches/$(BRANCH_DOMAIN)_$(BRANCH_MODE)_$(BRANCH_CORNER).log 2>&1
	sed -n '/^clock_branches: $(BRANCH_DOMAIN)/,$$p' $(MEASURE)/branches/$(BRANCH_DOMAIN)_$(BRANCH_MODE)_$(BRANCH_CORNER).log


# One session per mode and corner, since one timer holds one SDC and the pin
# arrivals would mix the corners. Every session runs, and the target fails at
# the end if any of them failed or printed no verdict.
clock-report:
	@rm -rf $(MEASURE)/clock
	@mkdir -p $(MEASURE)/clock $(dir $(CLOCK_REPORT))
	status=0; \
	for corner in SS FF; do \
	  spef=$(SPEF_SS); [ $$corner = SS ] || spef=$(SPEF_FF); \
	  for mode in func shift capture; do \
	    run=$(MEASURE)/clock/$${mode}_$$corner; \
	    UDC_MEASURE_DB=$(DB) UDC_MODE=$$mode UDC_CORNER=$$corner UDC_SDC=flow/constraints/udc_$$mode.sdc \
	      UDC_SPEF=$$spef UDC_CLOCK_ROWS=$$run.txt $(OPENROAD) scripts/clock_report.tcl > $$run.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $$run.log || { echo "FAIL  $$mode/$$corner: no verdict, see $$run.log"; status=1; }; \
	    [ -s $$run.txt ] || echo "# $$mode $$corner: no result, see $$run.log" > $$run.txt; \
	  done; \
	done; \
	{ echo "Clock insertion delay and skew per domain, from scripts/clock_report.tcl on $(DB)"; \
	  echo "Latency from the clock port, its driving cell included, to every register and SRAM clock pin, with the SDC's 5% derate."; \
	  echo "max is the latest late arrival, min the earliest early one, skew the larger spread at one derate."; \
	  echo "The specification's limits: insertion 350 ps and skew 80 ps per domain in every mode."; \
	  echo; \
	  printf "%-8s %-6s %-12s %-11s %7s %9s %9s %8s  %s\n" mode corner domain clock sinks "max (ps)" "min (ps)" "skew" verdict; \
	  for corner in SS FF; do for mode in func shift capture; do cat $(MEASURE)/clock/$${mode}_$$corner.txt; done; done; \
	} > $(CLOCK_REPORT); \
	echo "Report: $(CLOCK_REPORT)"; \
	exit $$status

slvt-share:
	@mkdir -p $(MEASURE)
	status=0; UDC_MEASURE_DB=$(DB) $(OPENROAD) scripts/slvt_share.tcl > $(MEASURE)/slvt_share.log 2>&1 || status=1; \
	cat $(MEASURE)/slvt_share.log; exit $$status

utilization:
	@mkdir -p $(MEASURE)
	status=0; UDC_MEASURE_DB=$(DB) $(OPENROAD) scripts/utilization.tcl > $(MEASURE)/utilization.log 2>&1 || status=1; \
	cat $(MEASURE)/utilization.log; exit $$status

ir-sources:
	@mkdir -p $(MEASURE)
	status=0; UDC_MEASURE_DB=$(DB) UDC_POWER_TOML=$(POWER_TOML) $(OPENROAD) scripts/ir_sources.tcl > $(MEASURE)/ir_sources.log 2>&1 || status=1; \
	cat $(MEASURE)/ir_sources.log; exit $$status

# ------------------------------------------------------------------------------
# Checks on their kept bad cases
# ------------------------------------------------------------------------------

# Each target builds its case's database and succeeds only when the check
# fails on it, with the expected FAIL line.
BAD := $(MEASURE)/bad

clock-report-bad:
	@mkdir -p $(BAD)/clock
	UDC_BAD_DB=$(BAD)/clock/bad.odb $(OPENROAD) tests/cases/clock_bad/make_bad.tcl > $(BAD)/clock/make_bad.log 2>&1
	if UDC_MEASURE_DB=$(BAD)/clock/bad.odb UDC_MODE=func UDC_CORNER=SS UDC_SDC=tests/cases/clock_bad/bad.sdc \
	   UDC_SPEF=$(BAD)/clock/none.spef UDC_CLOCK_ROWS=$(BAD)/clock/rows.txt \
	   $(OPENROAD) scripts/clock_report.tcl > $(BAD)/clock/check.log 2>&1; then \
	  echo "clock_report passed an unbalanced tree"; exit 1; \
	fi
	grep -E '^FAIL +func/SS/core/core_clk .*skew' $(BAD)/clock/check.log
	grep -E '^FAIL +func/SS/unassigned ' $(BAD)/clock/check.log
	if UDC_MEASURE_DB=$(BAD)/clock/bad.odb UDC_MODE=func UDC_CORNER=SS UDC_SDC=tests/cases/clock_bad/bad.sdc \
	   UDC_SPEF=tests/cases/clock_bad/partial.spef UDC_CLOCK_ROWS=$(BAD)/clock/rows_spef.txt \
	   $(OPENROAD) scripts/clock_report.tcl > $(BAD)/clock/check_spef.log 2>&1; then \
	  echo "clock_report read a SPEF that leaves the clock nets bare"; exit 1; \
	fi
	grep -E '^FAIL +clock_report +35 clock nets have no parasitics' $(BAD)/clock/check_spef.log

slvt-share-bad:
	@mkdir -p $(BAD)/slvt
	UDC_BAD_DB=$(BAD)/slvt/bad.odb $(OPENROAD) tests/cases/slvt_bad/make_bad.tcl > $(BAD)/slvt/make_bad.log 2>&1
	if UDC_MEASURE_DB=$(BAD)/slvt/bad.odb $(OPENROAD) scripts/slvt_share.tcl > $(BAD)/slvt/check.log 2>&1; then \
	  echo "slvt_share passed a netlist that is 75% SLVT"; exit 1; \
	fi
	grep -E '^FAIL +slvt_share +75.00%' $(BAD)/slvt/check.log

utilization-bad:
	@mkdir -p $(BAD)/utilization
	UDC_BAD_DB=$(BAD)/utilization/bad.odb $(OPENROAD) tests/cases/utilization_bad/make_bad.tcl > $(BAD)/utilization/make_bad.log 2>&1
	if UDC_MEASURE_DB=$(BAD)/utilization/bad.odb $(OPENROAD) scripts/utilization.tcl > $(BAD)/utilization/check.log 2>&1; then \
	  echo "utilization gave a figure for an outline without an L"; exit 1; \
	fi
	grep -E '^FAIL +utilization .*not the six of an L' $(BAD)/utilization/check.log

ir-sources-bad:
	@mkdir -p $(BAD)/ir_sources
	UDC_BAD_DB=$(BAD)/ir_sources/bad.odb $(OPENROAD) tests/cases/ir_sources_bad/make_bad.tcl > $(BAD)/ir_sources/make_bad.log 2>&1
	rm -f $(BAD)/ir_sources/udc.power.toml
	if UDC_MEASURE_DB=$(BAD)/ir_sources/bad.odb UDC_POWER_TOML=$(BAD)/ir_sources/udc.power.toml \
	   $(OPENROAD) scripts/ir_sources.tcl > $(BAD)/ir_sources/check.log 2>&1; then \
	  echo "ir_sources fed a grid that has no M9 straps"; exit 1; \
	fi
	grep -E '^FAIL +straps_V(DD|SS) +0 M9' $(BAD)/ir_sources/check.log
	test ! -e $(BAD)/ir_sources/udc.power.toml

