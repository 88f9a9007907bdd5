BUILD ?= ../build/tb
JOBS  ?= 12

VERILATOR ?= verilator
YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)

# design files, package first; TOP_FILES replaces the list for a partial build
TOP_FILES ?= $(addprefix ../,$(shell cat ../rtl/files.f))

PRIMITIVES := $(filter-out ecp5/DP16KD.sv,$(wildcard ecp5/*.sv))
TB_SV      := tb_pkg.sv sdram_model.sv rx_commit_check.sv engine_idle_check.sv reset_probe.sv sdram_loss_driver.sv tb_top.sv
TB_CPP     := tb_top.cpp harness.cpp scenarios.cpp scenarios_reset.cpp scenarios_link.cpp scenarios_memory.cpp scenarios_checker.cpp
TB_CPP     += scenarios_dose.cpp
TB_CPP     += scenarios_txdelay.cpp
TB_CPP     += scenarios_training.cpp
TB_CPP     += scenarios_sdram_loss.cpp
TB_CPP     += scenarios_clockloss.cpp
TB_CPP     += scenarios_diag.cpp
TB_CPP     += scenarios_abort.cpp
TB_CPP     += scenarios_counters.cpp
TB_CPP     += scenarios_txreset.cpp
TB_CPP     += scenarios_txreset_tail.cpp
MODEL_LIB  := $(abspath $(BUILD))/model/libripmodel.a

VFLAGS := --cc --exe --build --timing --top-module tb_top --timescale 1ns/1ps \
          -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-ZERODLY \
          -CFLAGS "-O2 -std=c++17 -I$(abspath ../model/include) -I$(abspath .)" \
          -LDFLAGS "$(MODEL_LIB)" --x-assign fast --x-initial fast -j $(JOBS)

.PHONY: sim rate coverage fourstate gatesim dp16kd dp16kd-modes mutant primitives debug model tools clean

tools:
	@for tool in $(VERILATOR) iverilog yosys python3 g++; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

model: tools
	$(MAKE) -C ../model BUILD=$(abspath $(BUILD))/model

$(BUILD)/sim/Vtb_top: model $(TB_SV) $(TB_CPP) harness.h registers.h scenario_common.h $(PRIMITIVES) $(TOP_FILES)
	$(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/sim -o Vtb_top \
	  $(TOP_FILES) $(PRIMITIVES) $(TB_SV) $(TB_CPP)

# the primitive models against their documented behaviour, before any design run
primitives: tools
	mkdir -p $(BUILD)/primitives
	$(VERILATOR) --binary --timing -Wno-lint -Wno-style -Wno-ZERODLY --top-module primitives_test \
	  -Mdir $(BUILD)/primitives -o primitives_test $(PRIMITIVES) primitives_test.sv
	$(BUILD)/primitives/primitives_test | tee $(BUILD)/primitives/run.log
	grep -q "^PRIMITIVES PASS" $(BUILD)/primitives/run.log

sim: primitives $(BUILD)/sim/Vtb_top
	python3 run_scenarios.py --binary $(BUILD)/sim/Vtb_top --set ci --jobs $(JOBS) \
	  --timeout 480 --logs $(BUILD)/logs/sim $(if $(ONLY),--only $(ONLY))

rate: primitives $(BUILD)/sim/Vtb_top
	python3 ../scripts/run_suite.py --suite long --timeout 9000 --log $(BUILD)/logs/long.log -- \
	  sh -c "cd tb && python3 run_scenarios.py --binary $(BUILD)/sim/Vtb_top --set long --jobs $(JOBS) \
	  --timeout 6000 --logs $(BUILD)/logs/rate $(if $(ONLY),--only $(ONLY))"

# waveform build: Vtb_top --scenario NAME --trace FILE FROM_US TO_US
debug: model
	$(VERILATOR) $(VFLAGS) --trace -Mdir $(BUILD)/debug -o Vtb_top \
	  $(TOP_FILES) $(PRIMITIVES) $(TB_SV) $(TB_CPP)

# line coverage of the design only, over the CI set
$(BUILD)/coverage/Vtb_top: model $(TB_SV) $(TB_CPP) harness.h registers.h scenario_common.h $(PRIMITIVES) $(TOP_FILES)
	$(VERILATOR) $(VFLAGS) --coverage-line -Mdir $(BUILD)/coverage -o Vtb_top \
	  $(TOP_FILES) $(PRIMITIVES) $(TB_SV) $(TB_CPP)

# the scenarios are judged against tests/known_failures.tsv as in the CI set
coverage: $(BUILD)/coverage/Vtb_top
	rm -rf $(BUILD)/coverage/data
	python3 ../scripts/run_suite.py --suite top --timeout 7200 --log $(BUILD)/logs/coverage.log -- \
	  sh -c "cd tb && python3 run_scenarios.py --binary $(BUILD)/coverage/Vtb_top --set ci --jobs $(JOBS) \
	  --timeout 900 --logs $(BUILD)/logs/coverage --coverage-dir $(BUILD)/coverage/data" \
	  || { echo "coverage: the scenarios do not match the known failures, coverage is still reported"; \
	       touch $(BUILD)/coverage/failed; }
	verilator_coverage --write-info $(BUILD)/coverage/merged.info $(BUILD)/coverage/data/*.dat
	python3 coverage_report.py --info $(BUILD)/coverage/merged.info --rtl ../rtl --target 90
	test ! -f $(BUILD)/coverage/failed || { rm -f $(BUILD)/coverage/failed; exit 1; }

clean:
	rm -rf $(BUILD)/sim $(BUILD)/coverage $(BUILD)/fourstate $(BUILD)/gatesim $(BUILD)/dp16kd $(BUILD)/logs

# four-state reset check: Icarus cannot parse the RTL, so yosys elaborates it to plain Verilog first
$(BUILD)/fourstate/rip_top_rtl.v: $(TOP_FILES)
	mkdir -p $(BUILD)/fourstate
	yosys -q -l $(BUILD)/fourstate/yosys.log -p "read_slang --empty-blackboxes -v $(YOSYS_DATDIR)/ecp5/cells_bb.v $(TOP_FILES) --top rip_top; hierarchy -check -top rip_top; proc; opt_clean; bwmuxmap; bmuxmap; demuxmap; write_verilog -noattr $@"

# the input stream of a tests/cases layout with dose tables, bit 32 marking the first word of a packet
FOURSTATE_CASE := $(abspath $(BUILD))/model/cases/fourstate_s9.words

$(BUILD)/fourstate/stream.hex: model
	mkdir -p $(BUILD)/fourstate
	$(MAKE) -C ../tests/cases MODEL=$(abspath $(BUILD))/model $(FOURSTATE_CASE)
	awk '/^@packet/ { first = 1; next } /^@/ { next } { printf "%d%s\n", first, $$1; first = 0 }' \
	  $(FOURSTATE_CASE) > $@

fourstate: tools $(BUILD)/fourstate/rip_top_rtl.v $(BUILD)/fourstate/stream.hex
	iverilog -g2012 -DSDRAM_NO_ASSOCIATIVE -o $(BUILD)/fourstate/fourstate.vvp \
	  $(BUILD)/fourstate/rip_top_rtl.v $(PRIMITIVES) tb_pkg.sv sdram_model.sv fourstate_tb.sv
	vvp -n $(BUILD)/fourstate/fourstate.vvp +words=$(BUILD)/fourstate/stream.hex | tee $(BUILD)/fourstate/run.log
	grep -q "^FOURSTATE PASS" $(BUILD)/fourstate/run.log

# netlist smoke test: the yosys cell models are used where they lie, ours only for the cells they
# lack. Ours come first because yosys declares DP16KD as an empty box and the first one wins.
# The flat netlist is split into small C++ files, because one file per module takes the
# compiler more than 25 minutes.
SYNTH_JSON ?= $(BUILD)/../synth/rip_top.json
GATE_PRIMITIVES := $(addprefix ecp5/,EHXPLLL.sv ECLKSYNCB.sv ECLKBRIDGECS.sv CLKDIVF.sv IDDR71B.sv \
                     ODDR71B.sv DELAYF.sv ODDRX1F.sv IDDRX1F.sv DP16KD.sv)

$(BUILD)/gatesim/rip_top_gate.v: $(SYNTH_JSON)
	test -f $(SYNTH_JSON) || { echo "gatesim: no netlist at $(SYNTH_JSON), run make synth first"; exit 1; }
	mkdir -p $(BUILD)/gatesim
	yosys -q -p "read_json $(SYNTH_JSON); write_verilog -noattr -norename $@"

$(BUILD)/gatesim/Vtb_top: model $(BUILD)/gatesim/rip_top_gate.v $(GATE_PRIMITIVES) $(TB_CPP) tb_top.sv tb_pkg.sv sdram_model.sv
	$(VERILATOR) $(VFLAGS) -Wno-fatal -Wno-SPECIFYIGN -Wno-MODDUP -DTB_CORE_RST=$(GATE_CORE_RST) -DTB_NO_PLL_FAULTS \
	  --output-split 20000 --output-split-cfuncs 2000 -Mdir $(BUILD)/gatesim -o Vtb_top \
	  $(GATE_PRIMITIVES) -I$(YOSYS_DATDIR)/ecp5 $(YOSYS_DATDIR)/ecp5/cells_sim.v \
	  $(BUILD)/gatesim/rip_top_gate.v gate_cells.v tb_pkg.sv sdram_model.sv tb_top.sv $(TB_CPP)

GATE_CORE_RST ?= dut.core_rst

# The block RAM model is used by the netlist run alone, so it is checked here, each mode on its
# own and then inside yosys's mapping of memories written like the design's. DP16KD_MODEL takes
# a copy of the model for a planted-bug run.
DP16KD_MODEL ?= ecp5/DP16KD.sv

$(BUILD)/dp16kd/dp16kd_memories_gate.v: dp16kd_memories.sv
	mkdir -p $(BUILD)/dp16kd
	yosys -q -l $(BUILD)/dp16kd/yosys.log -p "read_slang --unroll-limit 20000 --empty-blackboxes \
	  -v $(YOSYS_DATDIR)/ecp5/cells_bb.v dp16kd_memories.sv --top dp16kd_memories; \
	  hierarchy -check -top dp16kd_memories; synth_ecp5 -top dp16kd_memories -nowidelut; \
	  rename dp16kd_memories dp16kd_memories_gate; write_verilog -noattr -norename $@"

dp16kd: tools $(BUILD)/dp16kd/dp16kd_memories_gate.v
	$(VERILATOR) --binary --timing -Wno-lint -Wno-style -Wno-ZERODLY --top-module dp16kd_test \
	  -Mdir $(BUILD)/dp16kd/modes -o dp16kd_test $(DP16KD_MODEL) dp16kd_test.sv
	$(BUILD)/dp16kd/modes/dp16kd_test | tee $(BUILD)/dp16kd/run.log
	$(VERILATOR) --binary --timing -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MODDUP -Wno-SPECIFYIGN \
	  --top-module dp16kd_cosim -Mdir $(BUILD)/dp16kd/cosim -o dp16kd_cosim $(DP16KD_MODEL) \
	  -I$(YOSYS_DATDIR)/ecp5 $(YOSYS_DATDIR)/ecp5/cells_sim.v dp16kd_memories.sv \
	  $(BUILD)/dp16kd/dp16kd_memories_gate.v dp16kd_cosim.sv
	$(BUILD)/dp16kd/cosim/dp16kd_cosim | tee $(BUILD)/dp16kd/cosim.log
	grep -q "^DP16KD PASS" $(BUILD)/dp16kd/run.log
	grep -q "^DP16KD COSIM PASS" $(BUILD)/dp16kd/cosim.log

# Every block RAM mode of the design's netlist must be one that the co-simulation has run. A port
# with a constant clock is unused, and its parameters do not count.
DP16KD_MODES = awk ' \
  /^ *DP16KD / { inside = 1; delete field; next } \
  inside && match($$0, /\.[A-Z0-9_]+\(/) { \
    value = substr($$0, RSTART + RLENGTH); sub(/\),?$$/, "", value); sub(/^[0-9]+.s?d/, "", value); gsub(/"/, "", value); \
    field[substr($$0, RSTART + 1, RLENGTH - 2)] = value } \
  inside && /\);$$/ { \
    for (p = 0; p < 2; p++) { \
      port = p ? "B" : "A"; \
      mode[port] = field["CLK" port] ~ /^1.h/ ? "unused" : field["DATA_WIDTH_" port] " " field["WRITEMODE_" port] " " \
        field["REGMODE_" port] " " field["CSDECODE_" port] " " field["CLK" port "MUX"] } \
    print "A " mode["A"] ", B " mode["B"] ", " field["RESETMODE"]; inside = 0 }'

dp16kd-modes: $(BUILD)/gatesim/rip_top_gate.v $(BUILD)/dp16kd/dp16kd_memories_gate.v
	$(DP16KD_MODES) $(BUILD)/gatesim/rip_top_gate.v > $(BUILD)/dp16kd/design_modes.txt
	$(DP16KD_MODES) $(BUILD)/dp16kd/dp16kd_memories_gate.v > $(BUILD)/dp16kd/cosim_modes.txt
	sort $(BUILD)/dp16kd/design_modes.txt | uniq -c
	test -s $(BUILD)/dp16kd/design_modes.txt || { echo "dp16kd: no DP16KD in $(BUILD)/gatesim/rip_top_gate.v"; exit 1; }
	awk 'FILENAME == ARGV[1] { covered[$$0] = 1; next } !($$0 in covered) && !seen[$$0]++ { \
	  print "dp16kd: not co-simulated: " $$0; missing++ } END { exit missing > 0 }' \
	  $(BUILD)/dp16kd/cosim_modes.txt $(BUILD)/dp16kd/design_modes.txt

gatesim: dp16kd dp16kd-modes $(BUILD)/gatesim/Vtb_top
	python3 run_scenarios.py --binary $(BUILD)/gatesim/Vtb_top --set ci --only one_tile dose_dense diag_modes_clean --jobs 3 \
	  --timeout 3600 --logs $(BUILD)/logs/gatesim

# one edit in a copy of one design file must make the named scenario fail
MUTANT_FILE     ?=
MUTANT_EDIT     ?=
MUTANT_SCENARIO ?= one_tile

mutant: model
	test -n "$(MUTANT_FILE)" && test -n "$(MUTANT_EDIT)"
	mkdir -p $(BUILD)/mutant
	sed -e '$(MUTANT_EDIT)' ../$(MUTANT_FILE) > $(BUILD)/mutant/$(notdir $(MUTANT_FILE))
	! cmp -s ../$(MUTANT_FILE) $(BUILD)/mutant/$(notdir $(MUTANT_FILE)) || { echo "mutant: the edit changed nothing"; exit 1; }
	diff ../$(MUTANT_FILE) $(BUILD)/mutant/$(notdir $(MUTANT_FILE)) || true
	$(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/mutant/obj -o Vtb_top \
	  $(subst ../$(MUTANT_FILE),$(BUILD)/mutant/$(notdir $(MUTANT_FILE)),$(TOP_FILES)) \
	  $(PRIMITIVES) $(TB_SV) $(TB_CPP)
	! $(BUILD)/mutant/obj/Vtb_top --scenario $(MUTANT_SCENARIO) > $(BUILD)/mutant/run.log 2>&1 || \
	  { tail -5 $(BUILD)/mutant/run.log; echo "mutant: $(MUTANT_SCENARIO) passed on the mutant"; exit 1; }
	grep -E "WRONG|RESULT|Error" $(BUILD)/mutant/run.log | head -20
