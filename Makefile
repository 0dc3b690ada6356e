# Build and check flow of the receive queue manager. Outputs are keyed by the content of their inputs.

SHELL := /bin/bash
export TMPDIR ?= /tmp

BUILD := build/flow
SEED ?= 1
COMMITTED_SEED := 1
OTHER_SEEDS := 2 3 4
THREADS ?= 2

RTL := $(sort $(shell find rtl -name '*.v' -not -path '*/sim/*'))
INCLUDES := $(sort $(wildcard rtl/include/*.vh))
MODELS := rtl/top/sim/ecp5_models.v
LPF := constraints/rqm.lpf

hash = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)

# LINT
LINT_FLAGS := --lint-only -Wall --timing --no-sched-zero-delay --timescale 1ns/1ps \
	-Irtl/include --top-module rqm_top scripts/lint.vlt

# SYNTHESIS
SYNTH_COMMANDS := synth_ecp5 -nowidelut -top rqm_top; stat
SYNTH_KEY := $(shell (printf '%s\n' '$(SYNTH_COMMANDS)' $(RTL); cat $(RTL) $(INCLUDES)) | sha256sum | cut -c1-16)
SYNTH_DIR := $(BUILD)/synth/$(SYNTH_KEY)
NETLIST := $(SYNTH_DIR)/rqm_top.json

# PACKING AND PLACE AND ROUTE
DEVICE := --85k --package CABGA554 --speed 8
PACK_KEY := $(shell (echo $(SYNTH_KEY) '$(DEVICE)'; cat $(LPF)) | sha256sum | cut -c1-16)
PACK_DIR := $(BUILD)/pack/$(PACK_KEY)
PNR_KEY = $(shell (echo $(PACK_KEY) $(1); cat scripts/pnr_summary.py scripts/check_crossings.py) | sha256sum | cut -c1-16)

# PIN CHECK
PINCHECK := python3 scripts/pincheck.py --top rtl/top/rqm_top.v --pll-input clk_osc \
	--clock-port clk_osc=25 --clock-port bx_clk=40.079 \
	--clock-port 'rgmii_rxc[0]=125.0125' --clock-port 'rgmii_rxc[1]=125.0125' \
	--clock-port 'rgmii_rxc[2]=125.0125' --clock-port 'rgmii_rxc[3]=125.0125' \
	--clock-net sys_clk=125 --clock-net sram_rd_clk=125 --clock-net qm_clk=90
BAD_PINS := bank8:bank8 twice:twice lvds:lvds clock:clock vccio:vccio missing:locate \
	complement:twice pll:clock

.PHONY: lint sim synth tmr units pack pincheck docs mutation mutation-rtl mutation-flow check pnr pnr-seeds bit model inject release lpf

lint:
	verilator $(LINT_FLAGS) $(RTL) $(MODELS)

sim:
	$(MAKE) -C tb short

synth: $(NETLIST)

# The key covers every input, so an existing netlist is current whatever the file times
# say. Runs that share the cache take turns on its lock. CACHED_NETLIST=1 makes a missing
# netlist an error, for stages that must not start a synthesis of their own.
$(NETLIST):
	@if [ -n "$(CACHED_NETLIST)" ]; then echo "synth: no cached netlist $@"; exit 1; fi
	mkdir -p $(SYNTH_DIR)
	flock $(SYNTH_DIR)/.lock bash -c 'test -f $@ || { \
		yosys -q -l $(SYNTH_DIR)/synth.log \
			-p "read_verilog -Irtl/include $(RTL); $(SYNTH_COMMANDS); write_json $@.partial" \
		&& mv $@.partial $@; }'

# NETLIST CHECKS
tmr: $(NETLIST)
	python3 scripts/check_tmr.py $(NETLIST)

units: $(NETLIST)
	python3 scripts/unit_utilization.py $(NETLIST)

pack: $(PACK_DIR)/pack.ok

$(PACK_DIR)/pack.ok: | $(NETLIST)
	mkdir -p $(PACK_DIR)
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(NETLIST) --pack-only --threads $(THREADS) \
		--log $(PACK_DIR)/pack.log > /dev/null 2>&1 || { grep -E "ERROR|Warning" $(PACK_DIR)/pack.log; exit 1; }
	grep -A30 "Device utilisation" $(PACK_DIR)/pack.log | grep -E "TRELLIS_(IO|FF|COMB)|DP16KD|EHXPLLL" \
		| tee $(PACK_DIR)/utilisation.txt
	awk '$$3 + 0 > $$4 + 0 { print "pack: " $$2 " needs " $$3 + 0 " of " $$4 + 0; full = 1 } \
		END { if (NR != 5) { print "pack: " NR " of 5 utilisation lines in the log"; full = 1 }; exit full }' \
		$(PACK_DIR)/utilisation.txt
	touch $@

pincheck:
	$(PINCHECK) $(LPF)
	for case in $(BAD_PINS); do \
		$(PINCHECK) tests/cases/bad_pins_$${case%%:*}.lpf --expect-fail $${case##*:} || exit 1; \
	done

docs:
	python3 scripts/check_docs.py doc/*.rst
	python3 scripts/check_docs.py --expect-fail tests/cases/bad_table.rst

lpf:
	python3 scripts/pinplan.py --output $(LPF)

# PLANTED BUGS
# RTL rows need no netlist, so CI runs them while synthesis is still going.
MUTATE := python3 scripts/mutate.py run --table tests/mutation/table.csv --work build/ci/mutation \
	--status build/ci/status

mutation: mutation-rtl mutation-flow

mutation-rtl:
	$(MUTATE) --kind rtl

mutation-flow:
	$(MUTATE) --kind flow

check:
	bash scripts/check.sh

# FULL-SIZE RUNS
PNR_DIR = $(BUILD)/pnr/seed_$(SEED)

pnr: $(NETLIST)
	@set -o pipefail; key=$(call PNR_KEY,$(SEED)); \
	if [ -f $(PNR_DIR)/done.$$key ]; then echo "seed $(SEED) is up to date in $(PNR_DIR)"; exit 0; fi; \
	rm -rf $(PNR_DIR) && mkdir -p $(PNR_DIR) && \
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(NETLIST) --placer static --seed $(SEED) \
		--threads $(THREADS) --report $(PNR_DIR)/report.json --detailed-timing-report \
		--write $(PNR_DIR)/routed.json --textcfg $(PNR_DIR)/rqm.config \
		--log $(PNR_DIR)/pnr.log > /dev/null 2>&1 && \
	python3 scripts/pnr_summary.py $(PNR_DIR)/report.json $(PNR_DIR)/pnr.log | tee $(PNR_DIR)/summary.txt && \
	python3 scripts/check_crossings.py $(PNR_DIR)/report.json | tee $(PNR_DIR)/crossings.txt && \
	python3 scripts/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png && \
	touch $(PNR_DIR)/done.$$key

pnr-seeds:
	status=0; for seed in $(COMMITTED_SEED) $(OTHER_SEEDS); do \
		$(MAKE) --no-print-directory pnr SEED=$$seed > $(BUILD)/pnr-seed-$$seed.out 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for seed in $(COMMITTED_SEED) $(OTHER_SEEDS); do \
		echo "== seed $$seed"; tail -n 40 $(BUILD)/pnr-seed-$$seed.out; \
	done; \
	exit $$status

bit: pnr
	ecppack --compress $(PNR_DIR)/rqm.config $(PNR_DIR)/rqm.bit

model:
	$(MAKE) -C model

# One flipped bit of protected state per run on the synthesized netlist
# (tb/Makefile: INJECT_RUNS, INJECT_SEED, INJECT_JOBS).
inject: $(NETLIST)
	$(MAKE) -C tb inject NETLIST_JSON=$(abspath $(NETLIST))

release:
	git diff --quiet HEAD && test -z "$$(git status --porcelain --untracked-files=normal -- rtl constraints scripts tb model tests Makefile)"
	$(MAKE) check
	$(MAKE) model
	$(MAKE) pnr-seeds
	$(MAKE) bit SEED=$(COMMITTED_SEED)
