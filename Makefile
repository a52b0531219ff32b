SHELL  := bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD  ?= build
SEED   ?= 1
SEEDS  ?= 1 2 3 4
PYTHON ?= python3
export TMPDIR := /tmp

PACKAGES := rtl/fh_pkg.sv $(filter-out rtl/fh_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL      := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
SIM      := $(sort $(wildcard sim/*.sv))
CELLS    := $(shell yosys-config --datdir)/ecp5/cells_bb.v
DEVICE   := --85k --package CABGA554 --speed 7
CASES    ?= $(sort $(patsubst tests/cases/%/stim.txt,%,$(wildcard tests/cases/*/stim.txt)))

.PHONY: test lint resets model-tests unit top synth pack pins rx-delay rx-delay-card latency mutants mutants-rtl \
  mutants-netlist pnr seeds paths crossings picture four-state netlist-smoke coverage rates release model ooc clean

# CI
# Synthesis is listed first, so that under make -j it starts at once and the simulations
# run beside it. Only packing, the pin check and their planted faults wait for it.
test: synth lint resets model-tests unit top pack pins rx-delay mutants
	@echo "make test: all stages passed"

# Waived: PINCONNECTEMPTY, because outputs left open on purpose (monitor ports, unused
# PLL outputs, counts of the request FIFOs) are written as empty connections; and
# SYNCASYNCNET, because por_* is an asynchronous clear inside the synchronizers and a
# synchronous clear of configuration elsewhere, which is safe as it is released in step.
lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET --timescale 1ps/1ps --top-module fh_top $(RTL) $(SIM)

resets:
	$(PYTHON) flow/check_resets.py $(RTL)

model-tests:
	cd tests/model && $(PYTHON) -m pytest -q

unit:
	tests/unit/run_all.sh $(BUILD)/unit

top: $(BUILD)/top/Vtb_top
	tests/top/run_cases.sh $(BUILD)/top $(CASES)

$(BUILD)/top/Vtb_top: $(RTL) $(SIM) tests/top/tb_top.sv
	mkdir -p $(BUILD)/top
	verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
	  -Mdir $(BUILD)/top/obj -o ../Vtb_top $(RTL) $(SIM) tests/top/tb_top.sv > $(BUILD)/top/verilate.log

# The latency cases run on a testbench of their own with the probe bound in, and the
# report gives the steps of the slowest message.
LATENCY_CASES ?= symbol_last_worst first_message_latency dense_update worst_latency_scan_0 worst_latency_scan_1 worst_latency_scan_2

latency: $(BUILD)/latency/Vtb_top
	status=0; PROBE=1 tests/top/run_cases.sh $(BUILD)/latency $(LATENCY_CASES) || status=$$?; \
	$(PYTHON) tests/top/latency_report.py $(BUILD)/latency $(LATENCY_CASES) && exit $$status

$(BUILD)/latency/Vtb_top: $(RTL) $(SIM) tests/top/tb_top.sv tests/top/latency_probe.sv
	mkdir -p $(BUILD)/latency
	verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
	  -Mdir $(BUILD)/latency/obj -o ../Vtb_top $(RTL) $(SIM) tests/top/tb_top.sv tests/top/latency_probe.sv \
	  > $(BUILD)/latency/verilate.log

# SYNTHESIS AND PACKING
synth: $(BUILD)/synth/fh_top.json

# Yosys once died of a stack overflow in a worker thread during opt_clean under CI's load,
# where a thread has the 8 MB default stack, so its stack limit is raised first.
$(BUILD)/synth/fh_top.json: $(RTL)
	mkdir -p $(BUILD)/synth
	ulimit -s 524288 || true; flow/stage.sh $(BUILD)/synth/synth.stamp "$(RTL) Makefile" \
	  yosys -q -l $(BUILD)/synth/synth.log -p "read_slang -v $(CELLS) $(RTL); hierarchy -top fh_top; \
	  synth_ecp5 -nowidelut -top fh_top -json $@; tee -o $(BUILD)/synth/utilization.txt stat"
	$(PYTHON) flow/check_synth.py $(BUILD)/synth/utilization.txt

pack: $(BUILD)/synth/fh_top.json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf constraints/fh_top.lpf --pack-only -l $(BUILD)/synth/pack.log > /dev/null
	$(PYTHON) flow/check_synth.py $(BUILD)/synth/utilization.txt $(BUILD)/synth/pack.log || tests/known_miss.sh flow/pack

pins: $(BUILD)/synth/fh_top.json
	$(PYTHON) flow/check_pins.py constraints/fh_top.lpf $< fh_top

# RECEIVE INPUT DELAY
# The three receive captures alone on the card's pins are routed, and the delay of every
# data input is read from nextpnr's configuration and again from the packed bitstream. A
# copy with the delays cleared must fail the same check.
RX_DELAY := $(BUILD)/rx_delay

rx-delay: $(RX_DELAY)/rx_capture.config
	$(PYTHON) flow/check_rx_delay.py $<
	ecpunpack $(RX_DELAY)/rx_capture.bit $(RX_DELAY)/unpacked.config
	$(PYTHON) flow/check_rx_delay.py $(RX_DELAY)/unpacked.config | grep -E "^FAIL|passed"
	sed -E 's/(DELAY\.DEL_VALUE) [01]+/\1 0000000/' $< > $(RX_DELAY)/cleared.config
	$(PYTHON) flow/check_rx_delay.py $(RX_DELAY)/cleared.config > $(RX_DELAY)/cleared.out || true
	grep -q "^3 passed, 15 failed$$" $(RX_DELAY)/cleared.out

$(RX_DELAY)/rx_capture.config: rtl/fh_pkg.sv rtl/rgmii_rx.sv tests/rx_delay/rx_capture_top.sv constraints/fh_top.lpf
	mkdir -p $(RX_DELAY)
	yosys -q -l $(RX_DELAY)/synth.log -p "read_slang -v $(CELLS) $(filter %.sv,$^); hierarchy -top rx_capture_top; \
	  synth_ecp5 -nowidelut -top rx_capture_top -json $(RX_DELAY)/rx_capture.json"
	nextpnr-ecp5 $(DEVICE) --seed 1 --json $(RX_DELAY)/rx_capture.json --lpf constraints/fh_top.lpf \
	  --textcfg $@ -l $(RX_DELAY)/pnr.log -q
	ecppack $@ $(RX_DELAY)/rx_capture.bit

mutants: mutants-rtl mutants-netlist

mutants-rtl:
	tests/mutants/run.sh $(BUILD)/mutants/rtl --part rtl

mutants-netlist: $(BUILD)/synth/fh_top.json
	tests/mutants/run.sh $(BUILD)/mutants/netlist $< --part netlist

# FULL SIZE, OUTSIDE CI
pnr: $(BUILD)/synth/fh_top.json
	NETLIST=$(BUILD)/synth/fh_top.json flow/pnr.sh $(BUILD)/pnr/seed$(SEED) $(SEED)

seeds: $(BUILD)/synth/fh_top.json
	mkdir -p $(BUILD)/pnr; pids=(); status=0; \
	for seed in $(SEEDS); do NETLIST=$(BUILD)/synth/fh_top.json flow/pnr.sh $(BUILD)/pnr/seed$$seed $$seed > $(BUILD)/pnr/seed$$seed.out 2>&1 & pids+=($$!); done; \
	for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	$(PYTHON) flow/timing_report.py $(addprefix $(BUILD)/pnr/seed,$(SEEDS)) || status=1; exit $$status

# Read after placement as well, because nextpnr writes the SDF and the design with --no-route.
paths:
	$(PYTHON) flow/worst_paths.py $(BUILD)/pnr/seed$(SEED)

ooc:
	flow/ooc_all.sh $(BUILD)/ooc

model:
	$(MAKE) -C model

rx-delay-card: $(BUILD)/pnr/seed$(SEED)/fh_top.config
	$(PYTHON) flow/check_rx_delay.py $<

crossings: $(BUILD)/pnr/seed$(SEED)/report.json
	$(PYTHON) flow/cdc_report.py $< --top fh_top

picture: $(BUILD)/pnr/seed$(SEED)/placed.svg
	$(PYTHON) flow/picture.py $< $(BUILD)/pnr/seed$(SEED)/placed.png

four-state:
	flow/four_state.sh $(BUILD)/four_state

coverage:
	flow/coverage.sh $(BUILD)/coverage

rates:
	tests/rates/run.sh $(BUILD)/rates

netlist-smoke:
	flow/netlist_smoke.sh $(BUILD)/netlist basic_traffic

release: test seeds rx-delay-card crossings picture ooc model four-state netlist-smoke latency coverage rates

clean:
	rm -rf $(BUILD)/*
