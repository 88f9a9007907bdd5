BUILD      ?= build
SEED       ?= 1
DEVICE     := --85k --package CABGA554 --speed 7
RTL        := $(shell cat rtl/files.f)
LPF        := constraints/rip_top.lpf
STAGE      := scripts/stage.sh

.PHONY: ci ci-simulation ci-implementation ci-mutants lint model-test pincheck unit sim synth pack mutants \
        model pnr seeds ooc formal fourstate coverage rate gatesim release clean

# checks run by continuous integration
# The simulations, the synthesis and the planted-bug runs use separate build folders, so
# the three groups run side by side once the quick checks have passed.
ci: lint model-test pincheck
	$(MAKE) -j3 ci-simulation ci-implementation ci-mutants
	@echo "ci: all stages passed"

ci-simulation:
	$(MAKE) unit
	$(MAKE) sim

ci-implementation: pack

ci-mutants: mutants

ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

lint:
	verilator --lint-only -Wall --top-module rip_top rtl/lint.vlt $(ECP5_CELLS) tb/ecp5/PFUMX.sv tb/ecp5/L6MUX21.sv $(RTL)
	python3 scripts/identity.py --check

model-test:
	python3 scripts/run_suite.py --suite model --log $(BUILD)/logs/model.log -- \
	  $(MAKE) -C model BUILD=$(abspath $(BUILD))/model test

pincheck:
	python3 scripts/pincheck.py --lpf $(LPF) --top rtl/rip_top.sv

unit:
	python3 scripts/run_suite.py --suite unit-render --log $(BUILD)/logs/unit-render.log -- \
	  $(MAKE) -C tb/unit BUILD=$(abspath $(BUILD))/unit all
	python3 scripts/run_suite.py --suite unit-link --log $(BUILD)/logs/unit-link.log -- \
	  $(MAKE) -C tb/unit_link BUILD=$(abspath $(BUILD))/unit_link all

sim:
	python3 scripts/run_suite.py --suite top --log $(BUILD)/logs/top.log -- \
	  $(MAKE) -C tb BUILD=$(abspath $(BUILD))/tb sim

synth: $(BUILD)/synth/rip_top.json

# The stage takes the identity's inputs, so any change that moves the image identity
# synthesizes again and a documents-only change does not.
IDENTITY_INPUTS = $(shell python3 scripts/identity.py --inputs)

$(BUILD)/synth/rip_top.json: $(IDENTITY_INPUTS) scripts/identity.py
	@test -n "$(IDENTITY_INPUTS)" || { echo "synth: scripts/identity.py listed no inputs"; exit 1; }
	mkdir -p $(BUILD)/synth
	$(STAGE) $(BUILD)/synth/.stamp "$(IDENTITY_INPUTS) scripts/identity.py" \
	  env RIP_BUILD=$(BUILD) yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

pack: synth
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/rip_top.json --lpf $(LPF) \
	  --pack-only -l $(BUILD)/synth/pack.log

mutants:
	python3 scripts/mutants.py run --build $(BUILD)/mutants

# full-size and long runs, outside continuous integration
model:
	$(MAKE) -C murphi BUILD=$(abspath $(BUILD))/murphi all

pnr: synth
	mkdir -p $(BUILD)/pnr
	sh flow/pnr.sh $(BUILD) $(SEED)

ooc:
	sh flow/ooc.sh $(BUILD)

# The stripe control is compared with its version before the abort flags, and the input
# link's sequencer with its version before the buffer read took has_one and has_two, both
# taken from git. The stream error gather is compared with the chain of compares it replaced.
STRIPE_CTRL_BEFORE := 3882e27
RX_SEQ_BEFORE := 65c7177

formal:
	mkdir -p $(BUILD)/formal
	cd formal && sby -f --prefix $(abspath $(BUILD))/formal/merge_bank merge_bank.sby
	git show $(STRIPE_CTRL_BEFORE):rtl/rip_stripe_ctrl.sv > $(BUILD)/formal/rip_stripe_ctrl_before.sv
	sed -i 's/^module rip_stripe_ctrl /module rip_stripe_ctrl_before /' $(BUILD)/formal/rip_stripe_ctrl_before.sv
	cd formal && RIP_FORMAL=$(abspath $(BUILD))/formal \
	  sby -f -d $(abspath $(BUILD))/formal/stripe_ctrl_equiv stripe_ctrl_equiv.sby
	git show $(RX_SEQ_BEFORE):rtl/rip_rx_seq.sv > $(BUILD)/formal/rip_rx_seq_before.sv
	sed -i 's/^module rip_rx_seq /module rip_rx_seq_before /' $(BUILD)/formal/rip_rx_seq_before.sv
	cd formal && RIP_FORMAL=$(abspath $(BUILD))/formal \
	  sby -f -d $(abspath $(BUILD))/formal/rx_seq_equiv rx_seq_equiv.sby
	cd formal && sby -f -d $(abspath $(BUILD))/formal/error_gather_equiv error_gather_equiv.sby

fourstate:
	$(MAKE) -C tb BUILD=$(abspath $(BUILD))/tb fourstate

coverage:
	$(MAKE) -C tb BUILD=$(abspath $(BUILD))/tb coverage

rate:
	$(MAKE) -C tb BUILD=$(abspath $(BUILD))/tb rate

gatesim: synth
	$(MAKE) -C tb BUILD=$(abspath $(BUILD))/tb SYNTH_JSON=$(abspath $(BUILD))/synth/rip_top.json gatesim

# seeds 1 to 4 side by side, summarized together
seeds: synth
	sh flow/release_pnr.sh $(BUILD)

# The four seeds run in the background while the other checks run in three groups side by
# side; the model libraries are built first so that no two groups build one at once. -k lets
# each check run even after another has failed, and the verdict comes at the end.
release: synth
	mkdir -p $(BUILD)/logs
	sh flow/release_pnr.sh $(BUILD) > $(BUILD)/logs/release-pnr.log 2>&1 & pnr=$$!; \
	$(MAKE) model-test && $(MAKE) -C tb BUILD=$(abspath $(BUILD))/tb model; first=$$?; \
	$(MAKE) -k ci rate gatesim > $(BUILD)/logs/release-simulation.log 2>&1 & simulation=$$!; \
	$(MAKE) -k model formal > $(BUILD)/logs/release-proofs.log 2>&1 & proofs=$$!; \
	$(MAKE) -k fourstate coverage > $(BUILD)/logs/release-coverage.log 2>&1; coverage=$$?; \
	wait $$simulation; simulation=$$?; wait $$proofs; proofs=$$?; \
	wait $$pnr; seeds=$$?; \
	cat $(BUILD)/pnr/release_summary.txt; \
	echo "release: model tests exit $$first, ci, rate and gatesim exit $$simulation,"; \
	echo "release: models and formal exit $$proofs, fourstate and coverage exit $$coverage,"; \
	echo "release: place and route exit $$seeds"; \
	test $$first -eq 0 && test $$simulation -eq 0 && test $$proofs -eq 0 && \
	  test $$coverage -eq 0 && test $$seeds -eq 0

clean:
	rm -rf $(BUILD)/*
