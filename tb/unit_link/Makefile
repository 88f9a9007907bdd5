BUILD     ?= ../../build/unit_link
RTL       ?= ../../rtl
JOBS      ?= 6
VERILATOR ?= verilator

# a folder of edited unit copies searched ahead of rtl/, for planted-bug runs
OVERRIDE  ?=

OUT       := $(abspath $(BUILD))
MODEL_LIB ?= $(OUT)/model/libripmodel.a
PACKAGES  := $(RTL)/rip_pkg.sv $(RTL)/rip_crc_pkg.sv $(RTL)/rip_regmap_pkg.sv $(RTL)/rip_render_pkg.sv
SEARCH    := $(if $(OVERRIDE),-y $(OVERRIDE)) -y $(RTL) -y ../ecp5
RTL_FILES := $(wildcard $(RTL)/*.sv) $(if $(OVERRIDE),$(wildcard $(OVERRIDE)/*.sv))
COMMON    := unit_test.h Makefile
unit_file  = $(firstword $(wildcard $(OVERRIDE)/$(1)) $(RTL)/$(1))

WARNINGS  := -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN
CXX_FLAGS := -O1 -std=c++17 -I$(abspath ../../model/include) -I$(abspath .)
VFLAGS    := $(WARNINGS) --x-assign unique --x-initial unique -j $(JOBS) --timescale 1ns/1ps

UNITS     := rx_link rx_seq rx_align dispatch regs event_log sdram cache tx_watch phase diag diag_drain

# the SDRAM model reports each violation with $error, which must not end the run
RUN_ARGS_sdram := +verilator+error+limit+1000000
RUN_ARGS_phase := +verilator+error+limit+1000000
RUN_ARGS_diag  := +verilator+error+limit+1000000

.PHONY: all build model planted clean FORCE
.SECONDARY:

all: model
	@rm -f $(OUT)/*.log
	@$(MAKE) --no-print-directory -k -j $(JOBS) $(UNITS:%=$(OUT)/%.log) || true
	@failed=0; for unit in $(UNITS); do \
	  log=$(OUT)/$$unit.log; \
	  if [ ! -f $$log ]; then echo "FAIL $$unit: no log"; failed=1; continue; fi; \
	  grep -E "^(PASS|FAIL)" $$log; \
	  grep -E "$(SUMMARY)" $$log | tail -n 1 | grep -q ", 0 failed" || failed=1; \
	done; \
	passed=$$(cat $(UNITS:%=$(OUT)/%.log) 2>/dev/null | grep -c "^PASS"); \
	fails=$$(cat $(UNITS:%=$(OUT)/%.log) 2>/dev/null | grep -c "^FAIL"); \
	echo "$$passed passed, $$fails failed"; \
	[ $$failed -eq 0 ] && [ $$fails -eq 0 ]

build: model $(UNITS:%=$(OUT)/%/%_test)

model:
	$(MAKE) --no-print-directory -C ../../model BUILD=$(OUT)/model $(MODEL_LIB)

# a unit that does not build, crashes or stops without its totals is reported as one failure
SUMMARY := ^[0-9]+ passed, [0-9]+ failed$$

$(OUT)/%.log: FORCE
	@mkdir -p $(OUT)
	@if $(MAKE) --no-print-directory $(OUT)/$*/$*_test > $(OUT)/$*.build.log 2>&1; then \
	  timeout 300 $(OUT)/$*/$*_test $(RUN_ARGS_$*) > $@ 2>&1; status=$$?; \
	  if ! grep -Eq "$(SUMMARY)" $@; then \
	    { echo "FAIL $*: exit status $$status without totals (crash or time-out)"; echo "0 passed, 1 failed"; } >> $@; \
	  elif [ $$status -ne 0 ] && grep -E "$(SUMMARY)" $@ | tail -n 1 | grep -q ", 0 failed"; then \
	    { echo "FAIL $*: exit status $$status after all tests passed"; echo "0 passed, 1 failed"; } >> $@; \
	  fi; \
	else \
	  { grep -E "%Error|error:" $(OUT)/$*.build.log | head -n 5; \
	    echo "FAIL $*: build failed, see $(OUT)/$*.build.log"; echo "0 passed, 1 failed"; } > $@; \
	fi; \
	grep -E "$(SUMMARY)" $@ | tail -n 1 | grep -q ", 0 failed"

FORCE:

$(OUT)/rx_link/rx_link_test: rx_link_probe.sv rx_link_test.cpp input_lanes.h $(COMMON) $(RTL_FILES)
	$(VERILATOR) --cc --exe --build $(VFLAGS) --top-module rx_link_top --prefix Vrx_link_top \
	  -CFLAGS "$(CXX_FLAGS)" -Mdir $(OUT)/rx_link -o rx_link_test \
	  $(PACKAGES) $(SEARCH) rx_link_probe.sv rx_link_test.cpp $(MODEL_LIB)

# the time-out test reads the alignment state, so this build keeps internal signals public
$(OUT)/rx_align/rx_align_test: rx_align_test.cpp input_lanes.h $(COMMON) $(RTL_FILES)
	$(VERILATOR) --cc --exe --build $(VFLAGS) --public-flat-rw --top-module rip_rx_align --prefix Vrx_align \
	  -CFLAGS "$(CXX_FLAGS)" -Mdir $(OUT)/rx_align -o rx_align_test \
	  $(PACKAGES) $(SEARCH) $(call unit_file,rip_rx_align.sv) rx_align_test.cpp $(MODEL_LIB)

$(OUT)/dispatch/dispatch_test: dispatch_test.cpp $(COMMON) $(RTL_FILES)
	$(VERILATOR) --cc --exe --build $(VFLAGS) --top-module rip_dispatch --prefix Vdispatch \
	  -CFLAGS "$(CXX_FLAGS)" -Mdir $(OUT)/dispatch -o dispatch_test \
	  $(PACKAGES) $(SEARCH) $(call unit_file,rip_dispatch.sv) dispatch_test.cpp $(MODEL_LIB)

$(OUT)/regs/regs_test: regs_test.cpp $(COMMON) $(RTL_FILES)
	$(VERILATOR) --cc --exe --build $(VFLAGS) --top-module rip_regs --prefix Vregs \
	  -CFLAGS "$(CXX_FLAGS)" -Mdir $(OUT)/regs -o regs_test \
	  $(PACKAGES) $(SEARCH) $(call unit_file,rip_regs.sv) regs_test.cpp $(MODEL_LIB)

$(OUT)/event_log/event_log_test: event_log_test.cpp $(COMMON) $(RTL_FILES)
	$(VERILATOR) --cc --exe --build $(VFLAGS) --top-module rip_event_log --prefix Vevent_log \
	  -CFLAGS "$(CXX_FLAGS)" -Mdir $(OUT)/event_log -o event_log_test \
	  $(PACKAGES) $(SEARCH) $(call unit_file,rip_event_log.sv) event_log_test.cpp $(MODEL_LIB)

$(OUT)/cache/cache_test: cache_test.cpp $(COMMON) $(RTL_FILES)
	$(VERILATOR) --cc --exe --build $(VFLAGS) --top-module rip_cache --prefix Vcache \
	  -CFLAGS "$(CXX_FLAGS)" -Mdir $(OUT)/cache -o cache_test \
	  $(PACKAGES) $(SEARCH) $(call unit_file,rip_cache.sv) cache_test.cpp $(MODEL_LIB)

# the bench resolves samples near a tx_sclk edge at random, so the first stage is public
$(OUT)/tx_watch/tx_watch_test: tx_watch_test.cpp $(COMMON) $(RTL_FILES)
	$(VERILATOR) --cc --exe --build $(VFLAGS) --public-flat-rw --top-module rip_tx_watch --prefix Vtx_watch \
	  -CFLAGS "$(CXX_FLAGS)" -Mdir $(OUT)/tx_watch -o tx_watch_test \
	  $(SEARCH) $(call unit_file,rip_tx_watch.sv) tx_watch_test.cpp

# the SDRAM model needs delays, so this one is a timed SystemVerilog testbench
$(OUT)/sdram/sdram_test: sdram_tb.sv ../sdram_model.sv $(COMMON) $(RTL_FILES)
	$(VERILATOR) --binary --timing $(VFLAGS) -Wno-ZERODLY --top-module sdram_tb \
	  -Mdir $(OUT)/sdram -o sdram_test \
	  $(PACKAGES) $(SEARCH) $(call unit_file,rip_sdram_ctrl.sv) ../sdram_model.sv sdram_tb.sv

# the system pll model with the clocks unit, timed to the picosecond
$(OUT)/phase/phase_test: phase_tb.sv ../ecp5/EHXPLLL.sv $(COMMON) $(RTL_FILES)
	$(VERILATOR) --binary --timing $(VFLAGS) -Wno-ZERODLY --top-module phase_tb \
	  -Mdir $(OUT)/phase -o phase_test \
	  $(PACKAGES) $(SEARCH) $(call unit_file,rip_clocks.sv) phase_tb.sv

$(OUT)/rx_seq/rx_seq_test: rx_seq_tb.sv $(COMMON) $(RTL_FILES)
	$(VERILATOR) --binary --timing $(VFLAGS) -Wno-ZERODLY --top-module rx_seq_tb \
	  -Mdir $(OUT)/rx_seq -o rx_seq_test \
	  $(PACKAGES) $(SEARCH) $(call unit_file,rip_rx_seq.sv) rx_seq_tb.sv

# the diagnostics unit, the controller and the SDRAM model with its board faults
$(OUT)/diag/diag_test: diag_tb.sv ../sdram_model.sv $(COMMON) $(RTL_FILES)
	$(VERILATOR) --binary --timing $(VFLAGS) -Wno-ZERODLY --top-module diag_tb \
	  -Mdir $(OUT)/diag -o diag_test \
	  $(PACKAGES) $(SEARCH) $(call unit_file,rip_diag.sv) $(call unit_file,rip_sdram_ctrl.sv) \
	  ../sdram_model.sv diag_tb.sv

# The diagnostics bench must fail on a copy of the unit whose element boundary does not wait
# for the write path to drain. The planted run passes this check only when it is caught.
$(OUT)/diag_drain.log: FORCE
	@mkdir -p $(OUT)
	@if $(MAKE) --no-print-directory planted-diag_drain > $(OUT)/diag_drain.run.log 2>&1; then \
	  { sed -n 's/^  FAIL/  failed on the copy:/p' $(OUT)/diag_drain.run.log; \
	    echo "PASS diag_drain.caught"; echo "1 passed, 0 failed"; } > $@; \
	else \
	  { tail -n 5 $(OUT)/diag_drain.run.log; echo "FAIL diag_drain.caught: the bench did not fail without the drain"; \
	    echo "0 passed, 1 failed"; } > $@; \
	fi; \
	grep -E "$(SUMMARY)" $@ | tail -n 1 | grep -q ", 0 failed"

# Each planted bug is one sed edit in a copy of one unit file, and the named unit test must fail
# on it. The copy is searched ahead of rtl/, so nothing in rtl/ changes.
PLANTED := rx_commit rx_seq_stale rx_seq_room rx_expected rx_threshold rx_align_sign dispatch_choice event_busy_lost event_overflow_wrap event_priority \
           sdram_init cache_load_wait cache_victim_ahead cache_victim_s4 cache_merge_generation cache_fill_stall \
           cache_pins cache_loss_reissue cache_loss_epoch cache_loss_complete cache_loss_first_grant \
           cache_loss_lookup_drop tx_watch_short cache_epoch_one_bit cache_skid_fill_load cache_skid_fill_wait cache_skid_write phase_core_reset phase_hold diag_drain

# Shown equivalent and kept for the record, but not run. The overflow count already saturates
# where its sum is formed, so the guard it removes never changes the result.
EQUIVALENT := event_saturate

rx_commit_UNIT       := rx_link
rx_commit_FILE       := rip_rx_seq.sv
rx_commit_EDIT       := s/ready \&\& !seq_wait \&\& word_ready \&\& room/ready \&\& !seq_wait \&\& room/
rx_seq_stale_UNIT    := rx_seq
rx_seq_stale_FILE    := rip_rx_seq.sv
rx_seq_stale_EDIT    := s/has_two <= commit_pointer != read_pointer + 1'b1;/has_two <= commit_pointer != read_pointer;/
rx_seq_room_UNIT     := rx_seq
rx_seq_room_FILE     := rip_rx_seq.sv
rx_seq_room_EDIT     := s/3'(in_flight)) < 3'd3;/3'(in_flight)) < 3'd2;/
rx_expected_UNIT     := rx_link
rx_expected_FILE     := rip_rx_seq.sv
rx_expected_EDIT     := s/expected_seq <= head + 1'b1;/expected_seq <= head + 2'd2;/
rx_threshold_UNIT    := rx_link
rx_threshold_FILE    := rip_rx_deframe.sv
rx_threshold_EDIT    := s/LOW_WATER    = 512;/LOW_WATER    = 128;/
rx_align_sign_UNIT   := rx_align
rx_align_sign_FILE   := rip_rx_align.sv
rx_align_sign_EDIT   := s/moved = {1'b0, offset\[l\]} + {rotation\[l\]\[2\], rotation\[l\]\[2:0\]};/moved = {1'b0, offset[l]} + {1'b0, rotation[l][2:0]};/
dispatch_choice_UNIT := dispatch
dispatch_choice_FILE := rip_dispatch.sv
dispatch_choice_EDIT := s/if (rec_free\[i\] > rec_free\[chosen\])/if (rec_free[i] < rec_free[chosen])/
event_busy_lost_UNIT := event_log
event_busy_lost_FILE := rip_event_log.sv
event_busy_lost_EDIT := s/ + 33'(busy_losses);/;/
event_overflow_wrap_UNIT := event_log
event_overflow_wrap_FILE := rip_event_log.sv
event_overflow_wrap_EDIT := s/overflow_sum\[16\] ? '1 : overflow_sum\[15:0\]/overflow_sum[15:0]/
event_priority_UNIT  := event_log
event_priority_FILE  := rip_event_log.sv
event_priority_EDIT  := s/for (int i = SOURCES - 1; i >= 0; i--)/for (int i = 0; i < SOURCES; i++)/
event_saturate_UNIT  := event_log
event_saturate_FILE  := rip_event_log.sv
event_saturate_EDIT  := s/if (overflow_count != '1)/if (1'b1)/
sdram_init_UNIT      := sdram
sdram_init_FILE      := rip_sdram_ctrl.sv
sdram_init_EDIT      := s/INIT_WAIT        = 25000/INIT_WAIT        = 2500/
cache_load_wait_UNIT := cache
cache_load_wait_FILE := rip_cache.sv
cache_load_wait_EDIT := s/if (lookups_idle \&\& !old_fill_pending) begin/if (lookups_idle) begin/
cache_victim_ahead_UNIT := cache
cache_victim_ahead_FILE := rip_cache.sv
cache_victim_ahead_EDIT := s/hit_now      \&= ~way_bit(fix_way);/hit_now      = hit_now;/
cache_victim_s4_UNIT := cache
cache_victim_s4_FILE := rip_cache.sv
cache_victim_s4_EDIT := s/fix_prev_same_set  <= next_prev_same_set;/fix_prev_same_set  <= 1'b0;/
cache_merge_generation_UNIT := cache
cache_merge_generation_FILE := rip_cache.sv
cache_merge_generation_EDIT := s/miss_pending\[m\] \&\& miss_generation\[m\] == generation \&\& miss_line\[m\] == s2_line/miss_pending[m] \&\& miss_line[m] == s2_line/
cache_fill_stall_UNIT := cache
cache_fill_stall_FILE := rip_cache.sv
cache_fill_stall_EDIT := s/ \&\& !(fill_done \&\& fill_miss == merge_now_miss);/;/
cache_pins_UNIT      := cache
cache_pins_FILE      := rip_cache.sv
cache_pins_EDIT      := s/free_ways    = ~pins_now;/free_ways    = 3'b111;/
cache_loss_reissue_UNIT := cache
cache_loss_reissue_FILE := rip_cache.sv
cache_loss_reissue_EDIT := s/miss_issued <= '0;/miss_issued <= miss_issued;/
cache_loss_epoch_UNIT := cache
cache_loss_epoch_FILE := rip_cache.sv
cache_loss_epoch_EDIT := s/line_rsp_valid \&\& line_rsp_tag\[TAG_BITS-1:MISS_BITS\] == epoch;/line_rsp_valid;/
cache_loss_complete_UNIT := cache
cache_loss_complete_FILE := rip_cache.sv
cache_loss_complete_EDIT := s/miss_pending\[m\] \&\& !miss_issued\[m\] \&\& !done_mask\[m\]/miss_pending[m] \&\& !miss_issued[m]/
cache_loss_first_grant_UNIT := cache
cache_loss_first_grant_FILE := rip_cache.sv
cache_loss_first_grant_EDIT := s/assign accepting    = mem_ready_q \&\&/assign accepting    = mem_ready \&\& mem_ready_q \&\&/
cache_loss_lookup_drop_UNIT := cache
cache_loss_lookup_drop_FILE := rip_cache.sv
cache_loss_lookup_drop_EDIT := s/if (rst || drop_requests) begin/if (rst || drop_requests || mem_lost) begin/
tx_watch_short_UNIT  := tx_watch
tx_watch_short_FILE  := rip_tx_watch.sv
tx_watch_short_EDIT  := s/STOP_SAMPLES = 3/STOP_SAMPLES = 2/
cache_epoch_one_bit_UNIT := cache
cache_epoch_one_bit_FILE := rip_cache.sv
cache_epoch_one_bit_EDIT := s/parameter int TAG_BITS  = 5/parameter int TAG_BITS  = 4/
cache_skid_fill_load_UNIT := cache
cache_skid_fill_load_FILE := rip_cache.sv
cache_skid_fill_load_EDIT := s/skid_filled         <= (s2_match \& done_mask) != '0;/skid_filled         <= 1'b0;/
cache_skid_fill_wait_UNIT := cache
cache_skid_fill_wait_FILE := rip_cache.sv
cache_skid_fill_wait_EDIT := s/end else if (skid_merge \&\& !skid_filled \&\& done_mask\[skid_merge_miss\]) begin/end else if (1'b0) begin/
cache_skid_write_UNIT := cache
cache_skid_write_FILE := rip_cache.sv
cache_skid_write_EDIT := s/skid_prev_same_set  <= s4_field != '0 \&\& s4_set == s2_line\[7:0\];/skid_prev_same_set  <= 1'b0;/

phase_core_reset_UNIT := phase
phase_core_reset_FILE := rip_clocks.sv
phase_core_reset_EDIT := s/^    if (phase_pulse) begin$$/    if (core_rst) begin phase_applied <= '0; end else if (phase_pulse) begin/
phase_hold_UNIT      := phase
phase_hold_FILE      := rip_clocks.sv
phase_hold_EDIT      := s/assign phase_hold    = sdram_reset_req \&\& sdram_hold \&\& !core_rst;/assign phase_hold    = !core_rst;/

diag_drain_UNIT      := diag
diag_drain_FILE      := rip_diag.sv
diag_drain_EDIT      := s/ \&\& drained;$$/;/

planted: model
	@result=0; for bug in $(PLANTED); do \
	  $(MAKE) --no-print-directory planted-$$bug || result=1; done; \
	for bug in $(EQUIVALENT); do echo "planted $$bug: equivalent, not run"; done; exit $$result

planted-%:
	@mkdir -p $(OUT)/planted/$*/rtl
	@sed -e "$($*_EDIT)" $(RTL)/$($*_FILE) > $(OUT)/planted/$*/rtl/$($*_FILE)
	@! cmp -s $(RTL)/$($*_FILE) $(OUT)/planted/$*/rtl/$($*_FILE) || { echo "planted $*: the edit changed nothing"; exit 1; }
	@diff $(RTL)/$($*_FILE) $(OUT)/planted/$*/rtl/$($*_FILE) | sed -n 's/^[<>] /  /p'
	@$(MAKE) --no-print-directory BUILD=$(OUT)/planted/$* OVERRIDE=$(OUT)/planted/$*/rtl MODEL_LIB=$(MODEL_LIB) \
	  $(OUT)/planted/$*/$($*_UNIT).log > /dev/null 2>&1 || true
	@grep -E "^(PASS|FAIL)" $(OUT)/planted/$*/$($*_UNIT).log | sed 's/^/  /'
	@if grep -q "build failed" $(OUT)/planted/$*/$($*_UNIT).log; then \
	  echo "planted $*: the copy did not build, so nothing was shown"; exit 1; \
	elif grep -E "$(SUMMARY)" $(OUT)/planted/$*/$($*_UNIT).log | tail -n 1 | grep -q ", 0 failed"; then \
	  echo "planted $*: not caught by the $($*_UNIT) tests"; exit 1; \
	else echo "planted $*: caught"; fi

clean:
	rm -rf $(UNITS:%=$(OUT)/%) $(OUT)/*.log
