# ------------------------------------------------------------------------------
# unit.mk : Verilator builds and runs of the unit testbenches
# ------------------------------------------------------------------------------

UNIT       := build/unit
UNIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: unit unit-bad

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# Each bench lists the RTL of its unit, the line that ends a passing run and
# the time-out of that run in seconds. Every run takes well under a second.
UNIT_BENCHES := udc_async_fifo_tb udc_async_fifo_tb_fast_write udc_bars_tb udc_deint_tb udc_deint_tb_all_ones udc_field_streams_tb \
  udc_hscale_tb udc_occ_tb udc_regs_tb udc_scale_order_tb udc_video_path_tb \
  udc_vout_tb udc_vscale_tb

udc_async_fifo_tb_FILES      := rtl/udc_sync.sv rtl/udc_reset_cross.sv rtl/udc_async_fifo.sv
udc_async_fifo_tb_PASS       := ^PASS udc_async_fifo_tb$$
udc_async_fifo_tb_SECONDS    := 30

# The same bench with the clocks of the output FIFO, whose write side drops
# words while video out is in reset.
udc_async_fifo_tb_fast_write_SOURCE   := udc_async_fifo_tb
udc_async_fifo_tb_fast_write_FILES    := $(udc_async_fifo_tb_FILES)
udc_async_fifo_tb_fast_write_OPTIONS  := -GDEPTH_LOG2=5 -GFLUSH_DISCARD=1
udc_async_fifo_tb_fast_write_PLUSARGS := +wr_period=0.941176 +rd_period=6.734
udc_async_fifo_tb_fast_write_PASS     := $(udc_async_fifo_tb_PASS)
udc_async_fifo_tb_fast_write_SECONDS  := 30

udc_bars_tb_FILES            := rtl/udc_pkg.sv rtl/udc_crop.sv rtl/udc_aspect.sv
udc_bars_tb_PASS             := ^udc_bars_tb: PASS$$
udc_bars_tb_SECONDS          := 30

udc_deint_tb_FILES           := rtl/udc_pkg.sv rtl/udc_sram_256x256.sv rtl/udc_sram_256x32.sv \
                                rtl/models/fakeram7_256x256.sv rtl/models/fakeram7_256x32.sv \
                                rtl/udc_deint_fifo.sv rtl/udc_deint_queue.sv rtl/udc_deint_skid.sv \
                                rtl/udc_motion.sv rtl/udc_ela.sv rtl/udc_blend.sv rtl/udc_deint.sv
udc_deint_tb_PASS            := ^udc_deint_tb: 1 passed, 0 failed$$
udc_deint_tb_SECONDS         := 30

# The same bench from all ones in every flop, memory and bench variable, as
# the netlist simulation starts, so that no check may act before the reset.
udc_deint_tb_all_ones_SOURCE   := udc_deint_tb
udc_deint_tb_all_ones_FILES    := $(udc_deint_tb_FILES)
udc_deint_tb_all_ones_OPTIONS  := --x-initial unique
udc_deint_tb_all_ones_PLUSARGS := +verilator+rand+reset+1
udc_deint_tb_all_ones_PASS     := $(udc_deint_tb_PASS)
udc_deint_tb_all_ones_SECONDS  := 30

# Verilator 5.046 splits the long initial process of this bench into several
# C++ functions and leaves a fork's join variable undeclared in one of them.
# Function splitting is turned off for this bench alone, so its C++ compiles.
udc_field_streams_tb_FILES   := rtl/udc_pkg.sv rtl/udc_sync.sv rtl/udc_reset_sync.sv rtl/udc_reset_cross.sv rtl/udc_async_fifo.sv \
                                rtl/udc_sram_128x64.sv rtl/models/fakeram7_128x64.sv rtl/udc_ring_buffer.sv \
                                rtl/udc_axi_master.sv rtl/udc_axi_read_stream.sv rtl/udc_field_reader.sv \
                                rtl/udc_field_writer.sv rtl/udc_field_streams.sv
udc_field_streams_tb_OPTIONS := --output-split-cfuncs 0
udc_field_streams_tb_PASS    := ^udc_field_streams_tb PASS$$
udc_field_streams_tb_SECONDS := 30

udc_hscale_tb_FILES          := rtl/udc_pkg.sv rtl/udc_sram_64x256.sv rtl/models/fakeram7_64x256.sv \
                                rtl/udc_coef_store.sv rtl/udc_phase_acc.sv rtl/udc_hscale.sv
udc_hscale_tb_PASS           := ^PASS [0-9]+ pixels checked$$
udc_hscale_tb_SECONDS        := 30

# The clock gate and OR wrappers instantiate kit cells, so the platform's RVT
# models are read as libraries. Their specify blocks are ignored.
udc_occ_tb_FILES             := rtl/udc_sync.sv rtl/udc_clock_gate.sv rtl/udc_clock_or.sv rtl/udc_occ.sv
udc_occ_tb_OPTIONS           := -v $(UNIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                                -v $(UNIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
udc_occ_tb_PASS              := ^PASS udc_occ_tb$$
udc_occ_tb_SECONDS           := 30

udc_regs_tb_FILES            := rtl/udc_pkg.sv rtl/udc_sync.sv rtl/udc_reset_sync.sv rtl/udc_reset_pipe.sv rtl/udc_cfg_sync.sv \
                                rtl/udc_sram_64x256.sv rtl/models/fakeram7_64x256.sv rtl/udc_coef_store.sv \
                                rtl/udc_ahb_slave.sv rtl/udc_regs.sv
udc_regs_tb_PASS             := ^udc_regs_tb: PASS$$
udc_regs_tb_SECONDS          := 30

udc_scale_order_tb_FILES     := rtl/udc_pkg.sv rtl/udc_scale_order.sv
udc_scale_order_tb_PASS      := ^udc_scale_order_tb: PASS$$
udc_scale_order_tb_SECONDS   := 30

udc_video_path_tb_FILES      := rtl/udc_pkg.sv rtl/udc_sync.sv rtl/udc_reset_cross.sv rtl/udc_async_fifo.sv rtl/udc_vin.sv \
                                rtl/udc_pixel_unpack.sv rtl/udc_pixel_pack.sv
udc_video_path_tb_PASS       := ^PASS udc_video_path_tb$$
udc_video_path_tb_SECONDS    := 30

udc_vout_tb_FILES            := rtl/udc_pkg.sv rtl/udc_sync.sv rtl/udc_reset_cross.sv rtl/udc_async_fifo.sv rtl/udc_vout.sv
udc_vout_tb_PASS             := ^PASS udc_vout_tb$$
udc_vout_tb_SECONDS          := 30

udc_vscale_tb_FILES          := rtl/udc_pkg.sv rtl/udc_phase_acc.sv rtl/udc_vscale_multiplier.sv \
                                rtl/udc_vscale_word.sv rtl/udc_sram_256x256.sv rtl/models/fakeram7_256x256.sv \
                                rtl/udc_vscale.sv
udc_vscale_tb_PASS           := ^PASS udc_vscale_tb: [0-9]+ frames, [0-9]+ pixels$$
udc_vscale_tb_SECONDS        := 30

UNIT_BINARIES := $(foreach bench,$(UNIT_BENCHES),$(UNIT)/$(bench)/bench)
UNIT_TARGETS  := $(addprefix unit-,$(UNIT_BENCHES))

.PHONY: $(UNIT_TARGETS)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# Warnings stop nothing, as in the top-level bench build. One job keeps the
# build on a single core.
VERILATE_UNIT := verilator --binary --timing --timescale 1ns/1ps -j 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY

# A bench without a _SOURCE of its own is built from tb/unit/ under its name.
unit_source = $(or $($(1)_SOURCE),$(1))

$(foreach bench,$(UNIT_BENCHES),$(eval $(UNIT)/$(bench)/bench: $($(bench)_FILES) tb/unit/$(call unit_source,$(bench)).sv))

$(UNIT_BINARIES): $(UNIT)/%/bench: tests/unit.mk
	@rm -rf $(UNIT)/$*
	@mkdir -p $(UNIT)/$*
	$(VERILATE_UNIT) --top-module $(call unit_source,$*) --Mdir $(UNIT)/$* -o bench $($*_OPTIONS) $($*_FILES) \
	  tb/unit/$(call unit_source,$*).sv \
	  > $(UNIT)/$*/build.log 2>&1 || { grep -E '^%Error| error: ' $(UNIT)/$*/build.log | head -20 || true; \
	  echo "FAIL  $*: build failed, see $(UNIT)/$*/build.log"; exit 1; }

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# A run passes only with exit status 0, the bench's own pass line and no line
# that reports an error, so a crash, a hang or a missing verdict fails.
UNIT_ERROR_LINE := (^|[^A-Za-z])(FAIL|ERROR)([^A-Za-z]|$$)|^%(Error|Fatal)

$(UNIT_TARGETS): unit-%: $(UNIT)/%/bench
	@rm -f $(UNIT)/$*/run.log $(UNIT)/$*/result.txt
	@test -n '$($*_PASS)' -a -n '$($*_SECONDS)' || { echo "FAIL  $*: no pass line or time-out in tests/unit.mk"; exit 1; }
	@start=$$(date +%s.%N); \
	status=0; \
	timeout -k 10 $($*_SECONDS) $(UNIT)/$*/bench $($*_PLUSARGS) > $(UNIT)/$*/run.log 2>&1 || status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	last=$$(grep -v '^- ' $(UNIT)/$*/run.log | tail -1 || true); \
	first_error=$$(grep -m 1 -E '$(UNIT_ERROR_LINE)' $(UNIT)/$*/run.log || true); \
	if [ $$status -eq 124 ]; then \
	  verdict=FAIL; reason="time-out after $($*_SECONDS) s"; \
	elif [ $$status -ne 0 ]; then \
	  verdict=FAIL; reason="exit status $$status, $${first_error:-$$last}"; \
	elif [ -n "$$first_error" ]; then \
	  verdict=FAIL; reason="$$first_error"; \
	elif ! grep -q -E '$($*_PASS)' $(UNIT)/$*/run.log; then \
	  verdict=FAIL; reason="no pass line, last line: $$last"; \
	else \
	  verdict=PASS; reason=$$(grep -m 1 -E '$($*_PASS)' $(UNIT)/$*/run.log); \
	fi; \
	printf "%-5s %-22s %7s s  %s\n" $$verdict $* $$seconds "$$reason" | tee $(UNIT)/$*/result.txt; \
	[ $$verdict = PASS ]

# Every bench runs, one after another, and the target fails at the end if any
# of them failed.
unit:
	@mkdir -p $(UNIT)
	@status=0; \
	for bench in $(UNIT_BENCHES); do \
	  $(MAKE) --no-print-directory unit-$$bench || status=1; \
	  mkdir -p $(UNIT)/$$bench; \
	  [ -s $(UNIT)/$$bench/result.txt ] || printf "%-5s %-22s %9s  %s\n" FAIL $$bench - "no run, see $(UNIT)/$$bench/build.log" > $(UNIT)/$$bench/result.txt; \
	done; \
	{ printf "%-5s %-22s %9s  %s\n" "" bench run result; \
	  for bench in $(UNIT_BENCHES); do cat $(UNIT)/$$bench/result.txt; done; } > $(UNIT)/summary.txt; \
	echo; cat $(UNIT)/summary.txt; \
	exit $$status

# ------------------------------------------------------------------------------
# Kept bad case
# ------------------------------------------------------------------------------

# A copy of the sources with the vertical scaler's slice 3 mask stuck must
# fail udc_vscale_tb through the mask check, so this target fails if the bench
# passes.
UNIT_BAD := build/unit-bad

unit-bad:
	@rm -rf $(UNIT_BAD)
	@mkdir -p $(UNIT_BAD)
	cp -r Makefile design.json rtl tb tests $(UNIT_BAD)/
	patch -s -p1 -d $(UNIT_BAD) < tests/cases/vscale_bank_mask_bad/stuck_slice.patch
	if $(MAKE) --no-print-directory -C $(UNIT_BAD) unit-udc_vscale_tb; then \
	  echo "udc_vscale_tb passed a stuck bank mask"; exit 1; \
	fi
	grep -q -E '^FAIL udc_vscale_tb: ' $(UNIT_BAD)/$(UNIT)/udc_vscale_tb/run.log
	grep -c -E '^ERROR bank mask 3 ' $(UNIT_BAD)/$(UNIT)/udc_vscale_tb/run.log
