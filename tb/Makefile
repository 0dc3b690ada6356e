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
MODELS := models/EHXPLLL.v models/OSCG.v models/ecp5_ddr.v models/ecp5_delay.sv models/tb_phy_rx.v models/tb_phy_tx.v \
	models/tb_sram.v models/tb_timing_source.v models/tb_mdio_phy.v
TB := tb_rqm.v $(MODELS)
TB_DEPENDS := $(TB) models/ecp5_cells.sv models/trellis_io_2state.v
MODEL_SOURCES := $(wildcard model/*.cpp model/*.h)

# Every case reads every counter at its end, about 0.6 ms of SPI, so the short
# set keeps CI near three minutes on two cores and the other directed cases
# run with the full-length ones.
SHORT_CASES := short_mixed reset_rx reset_bx reset_board r1_unlink r2_wheel r8_checksum \
	s6_ecr registers qm_chains qm_walk upset_fifos upset_requests upset_log upset_voter_domains \
	ingress_pause collisions sram_undriven rate_uniform rate_alternate rate_mixed_fast rate_mixed_slow \
	class_round_robin wheel_turn
LONG_CASES := r5_holdover r7_wrapped s3_bx_lost s4_dropouts s5_long_pause qm_full_slot \
	qm_bubble holdover_slow osc_loss bank_reset_rx bank_reset_bx bank_reset_board bank_read_collision \
	reset_pulse_pin reset_pulse_lock list_room_full
FULL_CASES := $(LONG_CASES) full_rate r6_throttle full_jumbo scrub_after_pop scrub_race wheel_enqueue \
	qm_sched_rotation qm_sched_wheel

# RTL modules are found by file name, so a unit that has not landed only
# fails the build when rqm_top instantiates it.
CXX_OPT ?= -O1
VERILATOR_FLAGS := --binary --timing -O3 -j $(JOBS) +1364-2005ext+v +1800-2017ext+sv \
	-MAKEFLAGS 'OPT_FAST=$(CXX_OPT) OPT_SLOW=-O0 OPT_GLOBAL=$(CXX_OPT)' \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-MODDUP \
	--top-module tb_rqm -I$(ROOT)/rtl/include -I$(ECP5) $(addprefix -y ,$(RTL_DIRS)) \
	models/trellis_io_2state.v models/ecp5_cells.sv $(TB) $(ROOT)/rtl/top/rqm_top.v

.PHONY: all model sim selftest planted-checks short full run fourstate netlist netlist-verilator dp16kd inject inject-verdict inject-planted coverage coverage-rule clean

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

# PLANTED FAULTS OF THE PULSE, ROOM AND THROTTLE CHECKS
# Each case runs on a design spoiled through +plant (tb_rqm.v) and must fail
# with the named report: 1 a pulse resets the sys_clk domain alone, 2 the
# card never sees it, 3 every cell-list FIFO shows room, 4 the throttle
# rises 64 cells late.
PLANTED_CHECKS := reset_pulse_pin:1:partial.reset reset_pulse_lock:2:reset.neither.domain \
	list_room_full:3:the.walker.was.held r6_throttle:4:FREE_CELLS_AT_PEAK

planted-checks: model sim
	@mkdir -p $(BUILD)/planted
	@for entry in $(PLANTED_CHECKS); do \
		IFS=: read -r name plant report <<< "$$entry"; \
		out=$(BUILD)/planted/$$name; \
		if MODEL=$(BUILD)/rqm_model ./run_case.sh "$(BUILD)/verilator/tb_rqm +plant=$$plant" $(CASES)/$$name.scn \
				$$out 2400 > $$out.txt 2>&1; then \
			echo "FAIL planted-checks: $$name passed with plant $$plant"; exit 1; \
		fi; \
		grep -q "FAIL: .*$$report" $$out.txt || { tail -5 $$out.txt; \
			echo "FAIL planted-checks: $$name with plant $$plant failed without '$$report'"; exit 1; }; \
		echo "caught: $$name with plant $$plant, $$(grep -m1 "FAIL: .*$$report" $$out.txt | sed 's/^ *FAIL: //')"; \
	done
	@echo "PASS planted-checks"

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

# Cases named in NAMES, for example the listed misses
run: model sim
	@test -n "$(NAMES)" || { echo "FAIL run: no case named in NAMES"; exit 1; }
	@$(call run_cases,named,$(NAMES),$(BUILD)/verilator/tb_rqm,14400)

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

$(BUILD)/netlist/tb_rqm.vvp: $(BUILD)/netlist/rqm_top_netlist.v $(TB_DEPENDS) models/ecp5_dp16kd.v
	iverilog -g2012 -DTB_SRAM_TIMING -I$(ECP5) -s tb_rqm -o $@ models/ecp5_cells.sv models/ecp5_dp16kd.v $(TB) $<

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
	models/trellis_io_2state.v models/ecp5_cells.sv models/ecp5_dp16kd.v $(TB)

$(BUILD)/netlist_verilator/rqm_top_netlist.v: FORCE
	@test -f "$(NETLIST_JSON)" || { echo "FAIL netlist_smoke: no netlist at '$(NETLIST_JSON)'"; exit 1; }
	mkdir -p $(@D)
	yosys -q -p "read_json $(NETLIST_JSON); write_verilog -noattr $@.partial"
	cmp -s $@.partial $@ && rm $@.partial || mv $@.partial $@

$(BUILD)/netlist_verilator/tb_rqm: $(BUILD)/netlist_verilator/rqm_top_netlist.v $(TB_DEPENDS) models/ecp5_dp16kd.v
	verilator $(NETLIST_FLAGS) $< -Mdir $(BUILD)/netlist_verilator -o tb_rqm > $(BUILD)/netlist_verilator/build.log 2>&1 \
		|| { grep -A4 '%Error' $(BUILD)/netlist_verilator/build.log | head -40; exit 1; }

netlist-verilator: model $(BUILD)/netlist_verilator/tb_rqm
	@$(call run_cases,netlist_verilator,netlist_smoke,$(BUILD)/netlist_verilator/tb_rqm,1800)

# DP16KD MODEL
# The yosys library declares DP16KD as an empty black box, so netlist runs
# read models/ecp5_dp16kd.v instead. Its test runs memories of each kind
# the design uses as RTL and as a yosys netlist side by side. It must pass
# on the model and fail on the library's black box.
DP16KD := $(BUILD)/dp16kd
DP16KD_RTL := $(ROOT)/rtl/qm/rqm_qm_bit_ram.v $(ROOT)/rtl/qm/rqm_qm_slot_ram.v $(ROOT)/rtl/timing/rqm_history_ram.v \
	models/dp16kd_memories.v
DP16KD_FLAGS := --binary --timing -j $(JOBS) +1364-2005ext+v +1800-2017ext+sv -Wno-fatal -Wno-lint -Wno-style \
	-Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-MODDUP -I$(ECP5) --top-module tb_dp16kd

dp16kd: $(DP16KD_RTL) models/tb_dp16kd.v models/ecp5_dp16kd.v models/ecp5_cells.sv
	mkdir -p $(DP16KD)
	yosys -q -l $(DP16KD)/synth.log -p "read_verilog $(DP16KD_RTL); synth_ecp5 -nowidelut -top dp16kd_memories; \
		rename dp16kd_memories dp16kd_memories_netlist; tee -q -o $(DP16KD)/stat.txt stat; write_verilog -noattr $(DP16KD)/netlist.v"
	for width in 1 18 36; do grep -q "DATA_WIDTH_A(32'd$$width)" $(DP16KD)/netlist.v \
		|| { echo "FAIL dp16kd: no $$width-bit DP16KD in the test netlist"; exit 1; }; done
	echo '`include "cells_sim.v"' > $(DP16KD)/black_box.sv
	verilator $(DP16KD_FLAGS) -Mdir $(DP16KD)/model -o tb_dp16kd models/ecp5_cells.sv models/ecp5_dp16kd.v \
		$(DP16KD)/netlist.v models/tb_dp16kd.v $(DP16KD_RTL) > $(DP16KD)/model.log 2>&1
	verilator $(DP16KD_FLAGS) -Mdir $(DP16KD)/black_box -o tb_dp16kd $(DP16KD)/black_box.sv \
		$(DP16KD)/netlist.v models/tb_dp16kd.v $(DP16KD_RTL) > $(DP16KD)/black_box.log 2>&1
	$(DP16KD)/model/tb_dp16kd | grep -v '^-' | tee $(DP16KD)/model.txt
	$(DP16KD)/black_box/tb_dp16kd | grep -v '^-' | tail -2 | tee $(DP16KD)/black_box.txt
	iverilog -g2012 -I$(ECP5) -s tb_dp16kd -o $(DP16KD)/icarus.vvp models/ecp5_cells.sv models/ecp5_dp16kd.v \
		$(DP16KD)/netlist.v models/tb_dp16kd.v $(DP16KD_RTL)
	vvp -n $(DP16KD)/icarus.vvp | grep -v finish | tee $(DP16KD)/icarus.txt
	grep -q '^PASS dp16kd' $(DP16KD)/model.txt && grep -q '^PASS dp16kd' $(DP16KD)/icarus.txt
	grep -q '^FAIL dp16kd' $(DP16KD)/black_box.txt

# FAULT INJECTION
# The netlist testbench with an upset hook in the flip-flop, distributed RAM
# and DP16KD models, under a harness that forks each run from the fault-free
# simulation shortly before its flip. The control stream's final reads are
# cut to the registers that the comparison needs, because each SPI read
# takes 10 us. The upset log is read before and after CORRECTED, so that a
# scrub correction between the reads shows in one of the two log reads.
# CORRECTED is read once more at the end, which decides the count of an
# entry that first shows in the second log read.
# The release campaign sets INJECT_RUNS=5000 and INJECT_MIN_PER_CLASS=50.
INJECT := $(BUILD)/inject
INJECT_RUNS ?= 500
INJECT_SEED ?= 1
INJECT_JOBS ?= 4
INJECT_FORK_US ?= 10
INJECT_WINDOW_US ?= 20
INJECT_CLASSES ?=
INJECT_MATCH ?=
INJECT_WITHOUT ?=
INJECT_MIN_PER_CLASS ?= 0
INJECT_LIMIT ?=
INJECT_RULES ?= inject/class_rules.txt
INJECT_CXX_OPT ?= -O1
INJECT_READS := 0040 0042 0046 0012 0014 0051 0041 0051 0041
INJECT_FLAGS := --cc --exe --build --timing --vpi -j $(JOBS) +1364-2005ext+v +1800-2017ext+sv \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-MODDUP \
	-DTB_NETLIST -DTB_INJECT -MAKEFLAGS 'OPT_FAST=$(INJECT_CXX_OPT) OPT_SLOW=-O0 OPT_GLOBAL=$(INJECT_CXX_OPT)' \
	--top-module tb_inject --prefix Vtb_inject_top -I$(ECP5) -v $(shell yosys-config --datdir)/simcells.v \
	inject/inject.vlt inject/lut4_2state.v models/trellis_io_2state.v models/ecp5_cells.sv inject/inject_cells.sv \
	$(INJECT)/ecp5_dp16kd.sv \
	$(TB) inject/tb_inject.v
INJECT_SOURCES := $(TB_DEPENDS) models/ecp5_dp16kd.v inject/inject.vlt inject/lut4_2state.v inject/inject_cells.sv \
	inject/tb_inject.v \
	inject/inject_main.cpp

# The plan decides which cells carry the upset hook, so the build follows
# the seed and the number of runs.
$(INJECT)/rqm_top_netlist.v: FORCE
	@test -f "$(NETLIST_JSON)" || { echo "FAIL inject: no netlist at '$(NETLIST_JSON)'"; exit 1; }
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/inject_targets.py $(NETLIST_JSON) --targets $(INJECT)/targets.txt \
		--plan $(INJECT)/plan.txt --runs $(INJECT_RUNS) --seed $(INJECT_SEED) --window-us $(INJECT_WINDOW_US) \
		$(if $(INJECT_CLASSES),--classes $(INJECT_CLASSES)) \
		$(if $(INJECT_MATCH),--match '$(INJECT_MATCH)') $(if $(INJECT_WITHOUT),--without $(INJECT_WITHOUT)) \
		--min-per-class $(INJECT_MIN_PER_CLASS) --netlist-out $(INJECT)/hooked.json \
		> $(INJECT)/classes.txt || { cat $(INJECT)/classes.txt; exit 1; }
	yosys -q -p "read_json $(INJECT)/hooked.json; write_verilog -noattr $@.partial"
	cmp -s $@.partial $@ && rm $@.partial || mv $@.partial $@

# The DP16KD model is read as SystemVerilog here for its DPI hook.
$(INJECT)/tb_inject: $(INJECT)/rqm_top_netlist.v $(INJECT_SOURCES)
	mkdir -p $(INJECT)
	cp models/ecp5_dp16kd.v $(INJECT)/ecp5_dp16kd.sv
	verilator $(INJECT_FLAGS) $< $(abspath inject/inject_main.cpp) -Mdir $(INJECT) -o tb_inject \
		> $(INJECT)/build.log 2>&1 || { grep -A4 '%Error' $(INJECT)/build.log | head -40; exit 1; }

inject: model $(INJECT)/tb_inject
	cat $(INJECT)/classes.txt
	rm -rf $(INJECT)/case $(INJECT)/runs
	mkdir -p $(INJECT)/case
	$(BUILD)/rqm_model gen $(CASES)/inject.scn $(INJECT)/case > $(INJECT)/case/gen.txt
	awk '/^Q / { print; n = split("$(INJECT_READS)", reads, " "); for (i = 1; i <= n; i++) print "R 0 " reads[i]; \
		print "E"; done = 1; exit } { print } END { if (!done) exit 1 }' $(INJECT)/case/ctl.stim > $(INJECT)/case/ctl.cut
	mv $(INJECT)/case/ctl.cut $(INJECT)/case/ctl.stim
	cd $(INJECT) && ./tb_inject +case_dir=case +limit_us=$$(cat case/limit_us) \
		+inject_plan=plan.txt +inject_out=runs +inject_jobs=$(INJECT_JOBS) +inject_fork_us=$(INJECT_FORK_US) \
		$(if $(INJECT_LIMIT),+inject_limit=$(INJECT_LIMIT)) > harness.txt 2>&1 || { tail -5 harness.txt; exit 1; }
	tail -1 $(INJECT)/harness.txt
	python3 inject/compare.py $(INJECT)/targets.txt $(INJECT)/plan.txt $(INJECT)/runs --seed $(INJECT_SEED) \
		--rules $(INJECT_RULES) $(if $(INJECT_LIMIT),--limit $(INJECT_LIMIT)) | tee $(INJECT)/summary.txt; \
		exit $${PIPESTATUS[0]}

# The verdict on hand-made run folders, one per kind of miss.
inject-verdict:
	python3 inject/verdict_test.py

# PLANTED FAULT
# A copy of the netlist without the voter of the throttle level register.
# The runs flip its copy_a, and the campaign must report them as misses.
PLANTED := $(BUILD)/inject_planted
PLANTED_REGISTER := core.throttle_driver.level_register

inject-planted: model
	mkdir -p $(PLANTED)
	python3 inject/plant_voter.py $(NETLIST_JSON) $(PLANTED_REGISTER) $(PLANTED)/rqm_top.json
	! $(MAKE) --no-print-directory inject INJECT=$(PLANTED) NETLIST_JSON=$(abspath $(PLANTED)/rqm_top.json) \
		INJECT_RUNS=4 INJECT_CLASSES=throttle INJECT_MATCH='level_register\.copy_a'
	grep -q '^MISS run .* throttle FF $(PLANTED_REGISTER).copy_a.*output' $(PLANTED)/summary.txt
	@echo "PASS inject-planted: the campaign reports the missing voter"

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
