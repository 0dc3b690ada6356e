# Top-level testbench, reference model and their runs.

SHELL := /bin/bash
export TMPDIR ?= /tmp

ROOT := ..
BUILD := $(ROOT)/build/tb
CASES := $(ROOT)/tests/cases
ECP5 := $(shell yosys-config --datdir)/ecp5
JOBS ?= 2

RTL_DIRS := $(sort $(dir $(shell find $(ROOT)/rtl -name '*.v' -not -path '*/sim/*')))
RTL := $(sort $(shell find $(ROOT)/rtl -name '*.v' -not -path '*/sim/*'))
MODELS := models/EHXPLLL.v models/ecp5_ddr.v models/tb_phy_rx.v models/tb_phy_tx.v \
	models/tb_sram.v models/tb_timing_source.v models/tb_mdio_phy.v
TB := tb_rqm.v $(MODELS)
TB_DEPENDS := $(TB) models/ecp5_cells.sv models/trellis_io_2state.v
MODEL_SOURCES := $(wildcard model/*.cpp model/*.h)

# Every case reads every counter at its end, about 0.6 ms of SPI, so the short
# set keeps CI near three minutes on two cores and the other directed cases
# run with the full-length ones.
SHORT_CASES := short_mixed reset_rx reset_bx reset_board r1_unlink r2_wheel r8_checksum \
	s6_ecr registers qm_chains qm_walk upset_fifos upset_requests upset_log \
	ingress_pause collisions
LONG_CASES := r5_holdover r7_wrapped s3_bx_lost s4_dropouts s5_long_pause qm_full_slot \
	qm_bubble holdover_slow osc_loss bank_reset_rx bank_reset_bx bank_reset_board bank_read_collision
FULL_CASES := $(LONG_CASES) full_rate r6_throttle full_jumbo scrub_after_pop scrub_race

# RTL modules are found by file name, so a unit that has not landed only
# fails the build when rqm_top instantiates it.
CXX_OPT ?= -O1
VERILATOR_FLAGS := --binary --timing -O3 -j $(JOBS) +1364-2005ext+v +1800-2017ext+sv \
	-MAKEFLAGS 'OPT_FAST=$(CXX_OPT) OPT_SLOW=-O0 OPT_GLOBAL=$(CXX_OPT)' \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-MODDUP \
	--top-module tb_rqm -I$(ROOT)/rtl/include -I$(ECP5) $(addprefix -y ,$(RTL_DIRS)) \
	models/trellis_io_2state.v models/ecp5_cells.sv $(TB) $(ROOT)/rtl/top/rqm_top.v

.PHONY: all model sim selftest short full fourstate netlist netlist-verilator coverage coverage-rule clean

all: short

# REFERENCE MODEL
model: $(BUILD)/rqm_model

$(BUILD)/rqm_model: $(MODEL_SOURCES)
	mkdir -p $(BUILD)
	g++ -O2 -std=c++17 -Wall -Wextra -o $@ $(filter %.cpp,$^)

# VERILATOR TESTBENCH
sim: $(BUILD)/verilator/tb_rqm

$(BUILD)/verilator/tb_rqm: $(TB_DEPENDS) $(RTL) $(ROOT)/rtl/include/rqm_defs.vh
	mkdir -p $(BUILD)/verilator
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/verilator -o tb_rqm > $(BUILD)/verilator/build.log 2>&1 \
		|| { grep -A4 '%Error' $(BUILD)/verilator/build.log | head -40; exit 1; }

# CHECKER SELF-TEST
SELFTEST := mkdir -p $(BUILD)/selftest && \
	$(BUILD)/rqm_model gen $(CASES)/checker_selftest.scn $(BUILD)/selftest > /dev/null && \
	$(BUILD)/rqm_model selftest $(CASES)/checker_selftest.scn $(BUILD)/selftest > $(BUILD)/selftest.txt 2>&1; \
	grep -v '^    ' $(BUILD)/selftest.txt

selftest: model
	@$(SELFTEST); grep -q '^PASS selftest' $(BUILD)/selftest.txt

# RUNS
# Cases run in up to PARALLEL processes. A failure listed in KNOWN_FAILURES
# is reported apart and does not fail the run, a listed case that passes does.
PARALLEL ?= 4
KNOWN_FAILURES := $(ROOT)/tests/known_failures.txt
run_cases = MODEL=$(BUILD)/rqm_model BUILD=$(BUILD) CASES=$(CASES) KNOWN_FAILURES=$(KNOWN_FAILURES) \
	PARALLEL=$(PARALLEL) ./run_cases.sh $(1) "$(3)" $(4) $(2)

short: model sim
	@$(call run_cases,short,$(SHORT_CASES),$(BUILD)/verilator/tb_rqm,1200)

full: model sim
	@$(call run_cases,full,$(FULL_CASES),$(BUILD)/verilator/tb_rqm,14400)

# FOUR-STATE RUN
# Icarus with the SRAM output window modelled; any unknown control output
# after reset fails the case.
ICARUS_FLAGS := -g2012 -DTB_SRAM_TIMING -I$(ROOT)/rtl/include -I$(ECP5) \
	$(addprefix -y ,$(RTL_DIRS)) -Y .v -s tb_rqm

$(BUILD)/icarus/tb_rqm.vvp: $(TB_DEPENDS) $(RTL) $(ROOT)/rtl/include/rqm_defs.vh
	mkdir -p $(BUILD)/icarus
	iverilog $(ICARUS_FLAGS) -o $@ models/ecp5_cells.sv $(TB) $(ROOT)/rtl/top/rqm_top.v

fourstate: model $(BUILD)/icarus/tb_rqm.vvp
	@$(call run_cases,fourstate,fourstate,vvp -n $(BUILD)/icarus/tb_rqm.vvp,3600)

# SYNTHESIZED NETLIST
# The flow names its netlist by a key of the RTL; make -p gives the current one.
$(BUILD)/netlist/rqm_top_netlist.v: FORCE
	$(MAKE) -C $(ROOT) synth
	mkdir -p $(BUILD)/netlist
	json=$$($(MAKE) -s --no-print-directory -C $(ROOT) -pn synth 2>/dev/null | sed -n 's/^NETLIST := //p' | head -1); \
	test -n "$$json" && test -f "$(ROOT)/$$json" && \
	yosys -q -p "read_json $(ROOT)/$$json; write_verilog -noattr $@.partial"
	mv $@.partial $@

$(BUILD)/netlist/tb_rqm.vvp: $(BUILD)/netlist/rqm_top_netlist.v $(TB_DEPENDS)
	iverilog -g2012 -DTB_SRAM_TIMING -I$(ECP5) -s tb_rqm -o $@ models/ecp5_cells.sv $(TB) $<

netlist: model $(BUILD)/netlist/tb_rqm.vvp
	@$(call run_cases,netlist,fourstate,vvp -n $(BUILD)/netlist/tb_rqm.vvp,7200)

FORCE:

# NETLIST IN VERILATOR
# A given synthesized netlist (NETLIST_JSON, the flow's current one by
# default) on the yosys cell library. The C++ is compiled at -O1 because the
# gate-level model is large and runs only once.
NETLIST_JSON ?= $(ROOT)/$(shell $(MAKE) -s --no-print-directory -C $(ROOT) -pn synth 2>/dev/null | sed -n 's/^NETLIST := //p' | head -1)
NETLIST_FLAGS := --binary --timing -j $(JOBS) +1364-2005ext+v +1800-2017ext+sv \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-MODDUP \
	-DTB_NETLIST -MAKEFLAGS 'OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1' \
	--top-module tb_rqm -I$(ECP5) -v $(shell yosys-config --datdir)/simcells.v \
	models/trellis_io_2state.v models/ecp5_cells.sv $(TB)

$(BUILD)/netlist_verilator/rqm_top_netlist.v: FORCE
	@test -f "$(NETLIST_JSON)" || { echo "FAIL netlist_smoke: no netlist at '$(NETLIST_JSON)'"; exit 1; }
	mkdir -p $(@D)
	yosys -q -p "read_json $(NETLIST_JSON); write_verilog -noattr $@.partial"
	cmp -s $@.partial $@ && rm $@.partial || mv $@.partial $@

$(BUILD)/netlist_verilator/tb_rqm: $(BUILD)/netlist_verilator/rqm_top_netlist.v $(TB_DEPENDS)
	verilator $(NETLIST_FLAGS) $< -Mdir $(BUILD)/netlist_verilator -o tb_rqm > $(BUILD)/netlist_verilator/build.log 2>&1 \
		|| { grep -A4 '%Error' $(BUILD)/netlist_verilator/build.log | head -40; exit 1; }

netlist-verilator: model $(BUILD)/netlist_verilator/tb_rqm
	@$(call run_cases,netlist_verilator,netlist_smoke,$(BUILD)/netlist_verilator/tb_rqm,1800)

# LINE COVERAGE
# Short and long directed cases on a coverage build; lines of rtl/ only count.
$(BUILD)/coverage/tb_rqm: $(TB_DEPENDS) $(RTL) $(ROOT)/rtl/include/rqm_defs.vh
	mkdir -p $(BUILD)/coverage
	verilator $(VERILATOR_FLAGS) --coverage-line -Mdir $(BUILD)/coverage -o tb_rqm > $(BUILD)/coverage/build.log 2>&1 \
		|| { grep -A4 '%Error' $(BUILD)/coverage/build.log | head -40; exit 1; }

coverage: model $(BUILD)/coverage/tb_rqm
	rm -f $(BUILD)/coverage/*.dat
	-@$(call run_cases,coverage,$(SHORT_CASES) $(LONG_CASES),$(BUILD)/coverage/tb_rqm +verilator+coverage+file+$(BUILD)/coverage/@CASE@.dat,2400)
	verilator_coverage --write $(BUILD)/coverage/merged.dat $(BUILD)/coverage/*.dat
	@$(MAKE) --no-print-directory coverage-rule
	python3 coverage_summary.py $(BUILD)/coverage/merged.dat $(ROOT)/rtl 90 $(BUILD)/coverage/Vtb_rqm__ver.d

# The summary must fail on a build that lacks an RTL file and on a file with
# counted code whose coverage points are gone.
coverage-rule:
	sed 's| [^ ]*/rqm_vote\.v||' $(BUILD)/coverage/Vtb_rqm__ver.d > $(BUILD)/coverage/without_vote.d
	! python3 coverage_summary.py $(BUILD)/coverage/merged.dat $(ROOT)/rtl 90 $(BUILD)/coverage/without_vote.d \
		> $(BUILD)/coverage/without_vote.txt
	grep -q 'rqm_vote.v not in the build' $(BUILD)/coverage/without_vote.txt
	grep -v 'rqm_throttle\.v' $(BUILD)/coverage/merged.dat > $(BUILD)/coverage/without_throttle.dat
	! python3 coverage_summary.py $(BUILD)/coverage/without_throttle.dat $(ROOT)/rtl 90 $(BUILD)/coverage/Vtb_rqm__ver.d \
		> $(BUILD)/coverage/without_throttle.txt
	grep -q 'rqm_throttle.v has counted code but no coverage points' $(BUILD)/coverage/without_throttle.txt

clean:
	rm -rf $(BUILD)
