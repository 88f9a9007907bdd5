BUILD     ?= ../../build/unit
RTL       ?= ../../rtl
JOBS      ?= 4
TIMEOUT   ?= 150
VERILATOR ?= verilator

BUILD_DIR := $(abspath $(BUILD))
RTL_DIR   := $(abspath $(RTL))
MODEL_LIB := $(BUILD_DIR)/model/libripmodel.a
PACKAGES  := $(addprefix $(RTL_DIR)/,rip_pkg.sv rip_render_pkg.sv rip_crc_pkg.sv)

TESTS := walker front distributor engine merge framer

VFLAGS := --cc --exe --build -Wno-fatal -Wno-lint -Wno-style --x-assign fast --x-initial fast \
          -j $(JOBS) -CFLAGS "-O1 -std=c++17 -I$(abspath ../../model/include) -I$(abspath common)" \
          -LDFLAGS "$(MODEL_LIB)"

# top module, design files and harness of each test
walker_TOP      := rip_walker
walker_SV       := $(RTL_DIR)/rip_walker.sv
walker_CPP      := walker/walker_test.cpp

front_TOP       := front
front_SV        := $(RTL_DIR)/rip_walker.sv $(RTL_DIR)/rip_distributor.sv walker/front.sv
front_CPP       := walker/front_test.cpp

distributor_TOP := rip_distributor
distributor_SV  := $(RTL_DIR)/rip_distributor.sv
distributor_CPP := distributor/distributor_test.cpp

engine_TOP      := rip_engine
engine_SV       := $(RTL_DIR)/rip_engine.sv
engine_CPP      := engine/engine_test.cpp

merge_TOP       := rip_merge
merge_SV        := $(RTL_DIR)/rip_merge.sv $(filter-out $(RTL_DIR)/rip_merge.sv,$(wildcard $(RTL_DIR)/rip_merge_*.sv))
merge_CPP       := merge/merge_test.cpp

framer_TOP      := output_path
framer_SV       := $(RTL_DIR)/rip_framer.sv $(RTL_DIR)/rip_out_fifo.sv $(RTL_DIR)/rip_tx_gearbox.sv framer/output_path.sv
framer_CPP      := framer/framer_test.cpp

.PHONY: all binaries all-binaries planted model clean

all: model
	-@$(MAKE) --no-print-directory -k -j $(words $(TESTS)) binaries
	@status=0; for test in $(TESTS); do \
	  log=$(BUILD_DIR)/$$test.log; \
	  if [ ! -x $(BUILD_DIR)/$$test/$$test ]; then \
	    echo "FAIL $$test: harness or design did not build, see $(BUILD_DIR)/$$test/build.log"; status=1; continue; \
	  fi; \
	  timeout $(TIMEOUT) $(BUILD_DIR)/$$test/$$test > $$log 2>&1; rc=$$?; \
	  grep -E "^(FAIL|INFO)" $$log; \
	  summary=$$(tail -n 1 $$log); \
	  if [ $$rc -eq 124 ]; then echo "FAIL $$test: time-out after $(TIMEOUT) s"; status=1; \
	  elif [ $$rc -ne 0 ] || ! echo "$$summary" | grep -Eq '^[0-9]+ passed, 0 failed$$'; then \
	    echo "FAIL $$test: exit $$rc, $$summary"; status=1; \
	  else echo "PASS $$test: $$summary"; fi; \
	done; exit $$status

model:
	$(MAKE) -C ../../model BUILD=$(BUILD_DIR)/model $(MODEL_LIB)

binaries: $(foreach test,$(TESTS),$(BUILD_DIR)/$(test)/$(test))

define build_test
$(BUILD_DIR)/$(1)/$(1): $$($(1)_SV) $$($(1)_CPP) $$(wildcard common/*.h) $$(PACKAGES) $$(MODEL_LIB)
	mkdir -p $(BUILD_DIR)/$(1)
	$$(VERILATOR) $$(VFLAGS) --top-module $$($(1)_TOP) -Mdir $(BUILD_DIR)/$(1) -o $(1) \
	  $$(PACKAGES) $$($(1)_SV) $$(abspath $$($(1)_CPP)) > $(BUILD_DIR)/$(1)/build.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/$(1)/build.log; exit 1; }
endef
$(foreach test,$(TESTS),$(eval $(call build_test,$(test))))

clean:
	rm -rf $(addprefix $(BUILD_DIR)/,$(TESTS)) $(addprefix $(BUILD_DIR)/,$(addsuffix .log,$(TESTS)))

# each planted bug must fail a check that passes on the unchanged design
planted: all-binaries
	python3 planted.py --build $(BUILD_DIR) --rtl $(RTL_DIR) --timeout $(TIMEOUT)

all-binaries: model
	$(MAKE) --no-print-directory -k -j $(words $(TESTS)) binaries
