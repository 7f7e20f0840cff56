# Simulation with Poppy: clock controllers, four-state reset and scan shift

SIM_DIR := build/sim
SIM_TB := tb
SIM_THREADS := 2

# Sources: the package first, the RTL, the project's macro models and the
# kit's cell models used in place
SIM_RTL := rtl/kqm_pkg.sv $(filter-out rtl/kqm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_VIEWS := $(sort $(wildcard views/*.v))
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_MODELS := \
	$(SIM_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(SIM_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v \
	$(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(SIM_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# The cell models carry specify blocks with zero delays, which are left out.
SIM_SEED ?= 1
SIM_BASE_FLAGS := --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_FLAGS := $(SIM_BASE_FLAGS) --seed $(SIM_SEED)

# A run passes only with exit status 0 and BENCH PASS as the last line.
# $(call sim_run,log name,top,bench,plusargs)
define sim_run
	@mkdir -p $(SIM_DIR)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set, so the cell models cannot be found"; exit 1; }
	@ls $(SIM_CELL_MODELS) > /dev/null
	poppy sim $(SIM_FLAGS) --top $(2) $(SIM_RTL) $(SIM_VIEWS) $(3) \
		$(addprefix -v ,$(SIM_CELL_MODELS)) $(4) > $(SIM_DIR)/$(1).log 2>&1; \
	status=$$?; \
	cat $(SIM_DIR)/$(1).log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(SIM_DIR)/$(1).log)" = "BENCH PASS"
endef

.PHONY: occ-sim occ-sim-bad xprop-sim xprop-sim-bad scan-sim scan-sim-bad

# Core PLL period of the controller simulation in ns, for a speed grade
# (1.0 for 1 GHz). Left empty, the bench runs clk_core at 900 MHz.
OCC_CORE_PERIOD_NS ?=
OCC_BENCH_PLUSARGS ?=
OCC_PLUSARGS = $(strip $(if $(OCC_CORE_PERIOD_NS),+core_period_ns=$(OCC_CORE_PERIOD_NS)) $(OCC_BENCH_PLUSARGS))

# RTL up to release 1.4 has the static APB clock mux, which the bench then
# instantiates in place of release 1.5's select.
occ_apb_define = $(if $(filter %/apb_clk_select.sv,$(1)),,+define+OCC_STATIC_APB_MUX)

occ-sim:
	$(call sim_run,occ,occ_tb,$(call occ_apb_define,$(SIM_RTL)) $(SIM_TB)/occ_tb.sv,$(OCC_PLUSARGS))

# Expected to fail: every capture is checked against one pulse more than asked.
occ-sim-bad:
	$(call sim_run,occ_bad,occ_tb,$(call occ_apb_define,$(SIM_RTL)) $(SIM_TB)/occ_tb.sv,$(strip +count_offset=1 $(OCC_PLUSARGS)))

# Draws of the controller bench: one run a seed, SIM_JOBS runs at a time, on
# the RTL of OCC_RTL_DIR if it is given and on SIM_RTL otherwise. Each seed
# gets a line (seed, PASS or FAIL, run time, first failure) in the report.
.PHONY: occ-draw occ-block-draw occ-netlist-draw occ-bad-inputs occ-apb-bad-inputs

occ_rtl_list = $(1)/kqm_pkg.sv $(filter-out $(1)/kqm_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
OCC_RTL_DIR ?=
OCC_SIM_RTL = $(if $(OCC_RTL_DIR),$(call occ_rtl_list,$(OCC_RTL_DIR)),$(SIM_RTL))
OCC_SEEDS ?= $(shell seq 1 20)
SIM_JOBS ?= 4
OCC_CELL_FLAGS = $(SIM_VIEWS) $(addprefix -v ,$(SIM_CELL_MODELS))
OCC_DRAW_NAME = $(or $(OCC_CORE_PERIOD_NS),1.111)$(if $(filter +static_mode,$(OCC_BENCH_PLUSARGS)),_static)$(if $(filter +power_up_test_mode,$(OCC_BENCH_PLUSARGS)),_power_up)

# $(call occ_draw,report,run folder,sources and plusargs)
define occ_draw
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set, so the cell models cannot be found"; exit 1; }
	@ls $(SIM_CELL_MODELS) > /dev/null
	@mkdir -p $(2)
	@rm -f $(2)/seed_*
	@echo "controller bench: seeds $(firstword $(OCC_SEEDS)) to $(lastword $(OCC_SEEDS)), $(SIM_JOBS) at a time, logs in $(2)"
	@printf '%s\n' $(OCC_SEEDS) | xargs -P $(SIM_JOBS) -n 1 sh -c 'start=$$(date +%s%N); \
		poppy sim $(SIM_BASE_FLAGS) --seed $$1 --top occ_tb $(3) > $(2)/seed_$$1.log 2>&1; \
		echo $$? > $(2)/seed_$$1.status; \
		echo $$((($$(date +%s%N) - start) / 1000000)) > $(2)/seed_$$1.ms' occ_draw
	@for seed in $(OCC_SEEDS); do \
		log=$(2)/seed_$$seed.log; ms=$$(cat $(2)/seed_$$seed.ms); \
		if [ "$$(cat $(2)/seed_$$seed.status)" = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "$$seed PASS $$((ms / 1000)).$$((ms % 1000 / 100)) s"; \
		else \
			echo "$$seed FAIL $$((ms / 1000)).$$((ms % 1000 / 100)) s $$(grep -m1 'BENCH FAIL' $$log | sed 's/.*BENCH FAIL *//')"; \
		fi; done > $(1)
	@cat $(1)
	@awk '{ seeds++; seconds += $$3; if ($$2 == "FAIL") failed++ } \
		END { printf "%d seeds, %d failed, %.1f s a seed\n", seeds, failed, seconds / seeds }' $(1)
	@! grep -q '^[0-9]* FAIL' $(1)
endef

occ-draw:
	$(call occ_draw,$(SIM_DIR)/occ_draw_$(OCC_DRAW_NAME).txt,$(SIM_DIR)/occ_draw/$(OCC_DRAW_NAME),\
		$(call occ_apb_define,$(OCC_SIM_RTL)) $(OCC_SIM_RTL) $(SIM_TB)/occ_tb.sv $(OCC_CELL_FLAGS) $(OCC_PLUSARGS))

# The same bench on the whole block's RTL, which adds an APB access after
# each reset that follows a test session
occ-block-draw:
	$(call occ_draw,$(SIM_DIR)/occ_block_draw_$(OCC_DRAW_NAME).txt,$(SIM_DIR)/occ_block_draw/$(OCC_DRAW_NAME),\
		+define+OCC_BLOCK $(OCC_SIM_RTL) $(SIM_TB)/occ_tb.sv $(OCC_CELL_FLAGS) $(OCC_PLUSARGS))

# The same bench on a final netlist of the block, with the cells mapped onto
# the RVT models as for the scan simulation. The include names the control
# registers, the first flops of chains 0 and 15, whose instance names and
# output pins depend on the netlist.
OCC_NETLIST ?= build/eco/final.v
OCC_NETLIST_DIR = $(SIM_DIR)/occ_netlist

occ-netlist-draw:
	@mkdir -p $(OCC_NETLIST_DIR)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(OCC_NETLIST) > $(OCC_NETLIST_DIR)/netlist_rvt.v
	@grep -q '^ AO22x[12]_ASAP7_75t_R \\u_pclk_mux/u_cell ' $(OCC_NETLIST_DIR)/netlist_rvt.v || \
		{ echo "$(OCC_NETLIST) has no AO22 u_pclk_mux/u_cell, the APB clock cell whose pins the bench probes"; exit 1; }
	awk '$$1 != "wire" && $$2 ~ /^\\u_occ_(core|mem)\/cfg_q/ { side = ($$2 ~ /u_occ_mem/); inverted = ($$1 ~ /QN/); \
		printf "assign cfg_so[%d] = %su_dut.%s .%s;\n", side, inverted ? "~" : "", $$2, inverted ? "QN" : "Q" }' \
		$(OCC_NETLIST_DIR)/netlist_rvt.v > $(OCC_NETLIST_DIR)/occ_netlist_probes.svh
	@cat $(OCC_NETLIST_DIR)/occ_netlist_probes.svh
	@test "$$(grep -c 'cfg_so\[0\]' $(OCC_NETLIST_DIR)/occ_netlist_probes.svh)" = 1 && \
		test "$$(grep -c 'cfg_so\[1\]' $(OCC_NETLIST_DIR)/occ_netlist_probes.svh)" = 1 || \
		{ echo "$(OCC_NETLIST) does not hold exactly one control register per controller"; exit 1; }
	$(call occ_draw,$(SIM_DIR)/occ_netlist_draw_$(OCC_DRAW_NAME).txt,$(OCC_NETLIST_DIR)/$(OCC_DRAW_NAME),\
		+define+OCC_NETLIST +incdir+$(OCC_NETLIST_DIR) $(OCC_NETLIST_DIR)/netlist_rvt.v \
		$(SIM_TB)/occ_tb.sv $(OCC_CELL_FLAGS) $(OCC_PLUSARGS))

# Bad inputs, each of which must fail the bench with the message that shows
# its fault: the controllers of release 1.1 on a set of seeds, one-line
# mutants of the release 1.3 RTL, and a bench that expects one pulse more.
OCC_OLD_RTL_DIR ?= build/eco/src/rtl
OCC_OLD_SEEDS ?= 1 2 3 4 5 6 7 8
OCC_BAD_PERIODS ?= 1.111 1.0
OCC_BAD_DIR = $(SIM_DIR)/bad

# Plusargs of every bad run, such as the APB rule of the release drawn
OCC_BAD_PLUSARGS ?=

OCC_OLD_SHOWS := at no PLL edge.*expected A2

# Mutants: file, line, text, replacement, and the message that shows the fault
OCC_MUTANTS := pll_no_sync test_no_sync test_select_raw pll_rising test_rising pll_early test_early pll_unforced \
	pulse_dropped pulse_added

OCC_MUTANT_pll_no_sync := clk_select.sv 37
OCC_MUTANT_OLD_pll_no_sync := mode_sync ||
OCC_MUTANT_NEW_pll_no_sync := test_mode ||
OCC_MUTANT_SHOWS_pll_no_sync := A2 fell at F[01] and

OCC_MUTANT_test_no_sync := clk_select.sv 38
OCC_MUTANT_OLD_test_no_sync := !mode_sync
OCC_MUTANT_NEW_test_no_sync := !test_mode
OCC_MUTANT_SHOWS_test_no_sync := B2 fell at F[01], expected

OCC_MUTANT_test_select_raw := clk_select.sv 61
OCC_MUTANT_OLD_test_select_raw := (test_on)
OCC_MUTANT_NEW_test_select_raw := (test_mode)
OCC_MUTANT_SHOWS_test_select_raw := A2 and B2 both high

OCC_MUTANT_pll_rising := clk_select.sv 40
OCC_MUTANT_OLD_pll_rising := DFFLQNx1_ASAP7_75t_R
OCC_MUTANT_NEW_pll_rising := DFFHQNx1_ASAP7_75t_R
OCC_MUTANT_SHOWS_pll_rising := A2 (rose|fell) at [0-9.]+ ns while A1 was not low

OCC_MUTANT_test_rising := clk_select.sv 46
OCC_MUTANT_OLD_test_rising := DFFLQNx1_ASAP7_75t_R
OCC_MUTANT_NEW_test_rising := DFFHQNx1_ASAP7_75t_R
OCC_MUTANT_SHOWS_test_rising := B2 (rose|fell) at R[0-9]+, expected

OCC_MUTANT_pll_early := clk_select.sv 37
OCC_MUTANT_OLD_pll_early := mode_sync || test_on
OCC_MUTANT_NEW_pll_early := mode_sync
OCC_MUTANT_SHOWS_pll_early := A2 rose at F2 and

OCC_MUTANT_test_early := clk_select.sv 38
OCC_MUTANT_OLD_test_early := !mode_sync || pll_on
OCC_MUTANT_NEW_test_early := !mode_sync
OCC_MUTANT_SHOWS_test_early := B2 rose at F2, expected

OCC_MUTANT_pll_unforced := clk_select.sv 54
OCC_MUTANT_OLD_pll_unforced := pll_on || (!rst_n && !test_mode)
OCC_MUTANT_NEW_pll_unforced := pll_on
OCC_MUTANT_SHOWS_pll_unforced := of power-up

OCC_MUTANT_pulse_dropped := occ_pulse_ctrl.sv 44
OCC_MUTANT_OLD_pulse_dropped := 3'd5 && two_pulses
OCC_MUTANT_NEW_pulse_dropped := 3'd5 && 1'b0
OCC_MUTANT_SHOWS_pulse_dropped := gave 1 pulses, expected 2

OCC_MUTANT_pulse_added := occ_pulse_ctrl.sv 44
OCC_MUTANT_OLD_pulse_added := 3'd5 && two_pulses
OCC_MUTANT_NEW_pulse_added := 3'd5
OCC_MUTANT_SHOWS_pulse_added := gave 2 pulses, expected 1

OCC_COUNT_OFFSET_SHOWS := gave [0-9]+ pulses, expected [0-9]+

# One run that must fail with the given message
# $(call occ_bad_run,name,period,seed,sources and plusargs,message)
define occ_bad_run
	log=$(OCC_BAD_DIR)/$(1)_$(2)_$(3).log; \
	poppy sim $(SIM_BASE_FLAGS) --seed $(3) --top occ_tb $(4) $(OCC_CELL_FLAGS) +core_period_ns=$(2) $(OCC_BAD_PLUSARGS) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
		echo "$(1) $(2) seed $(3): PASSES"; \
	elif shown=$$(grep -E -m1 -e "$(5)" $$log); then \
		echo "$(1) $(2) seed $(3): fails, $$(echo "$$shown" | sed 's/.*BENCH FAIL *//')"; \
	else \
		echo "$(1) $(2) seed $(3): fails for another reason, $$(grep -m1 'BENCH FAIL' $$log | sed 's/.*BENCH FAIL *//')"; \
	fi;
endef

occ_mutant_file = $(word 1,$(OCC_MUTANT_$(1)))
occ_mutant_sources = $(patsubst %/$(call occ_mutant_file,$(1)),$(OCC_BAD_DIR)/$(1)/$(call occ_mutant_file,$(1)),$(OCC_SIM_RTL))

occ-bad-inputs:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set, so the cell models cannot be found"; exit 1; }
	@test -d $(OCC_OLD_RTL_DIR) || { echo "$(OCC_OLD_RTL_DIR) is missing: make eco_src builds it"; exit 1; }
	@mkdir -p $(OCC_BAD_DIR)
	@$(foreach mutant,$(OCC_MUTANTS),mkdir -p $(OCC_BAD_DIR)/$(mutant) && \
		python3 scripts/mutant_copy.py $(filter %/$(call occ_mutant_file,$(mutant)),$(OCC_SIM_RTL)) \
			$(word 2,$(OCC_MUTANT_$(mutant))) "$(OCC_MUTANT_OLD_$(mutant))" "$(OCC_MUTANT_NEW_$(mutant))" \
			$(basename $(call occ_mutant_file,$(mutant))) $(OCC_BAD_DIR)/$(mutant)/$(call occ_mutant_file,$(mutant)) &&) true
	@{ $(foreach period,$(OCC_BAD_PERIODS),$(foreach seed,$(OCC_OLD_SEEDS),\
		$(call occ_bad_run,release_1.1,$(period),$(seed),+define+OCC_WITHOUT_RESET $(call occ_apb_define,$(call occ_rtl_list,$(OCC_OLD_RTL_DIR))) \
			$(call occ_rtl_list,$(OCC_OLD_RTL_DIR)) $(SIM_TB)/occ_tb.sv,$(OCC_OLD_SHOWS)))) \
	$(foreach period,$(OCC_BAD_PERIODS),$(foreach mutant,$(OCC_MUTANTS),\
		$(call occ_bad_run,$(mutant),$(period),1,$(call occ_apb_define,$(OCC_SIM_RTL)) $(call occ_mutant_sources,$(mutant)) $(SIM_TB)/occ_tb.sv,$(OCC_MUTANT_SHOWS_$(mutant))))) \
	$(foreach period,$(OCC_BAD_PERIODS),\
		$(call occ_bad_run,count_offset,$(period),1,$(call occ_apb_define,$(OCC_SIM_RTL)) $(OCC_SIM_RTL) $(SIM_TB)/occ_tb.sv +count_offset=1,$(OCC_COUNT_OFFSET_SHOWS))) \
	} > $(SIM_DIR)/occ_bad_inputs.txt
	@cat $(SIM_DIR)/occ_bad_inputs.txt
	@! grep -E -q ': (PASSES|fails for another reason)' $(SIM_DIR)/occ_bad_inputs.txt

# Bad inputs of release 1.5's APB clock select, each of which must fail
# the bench under release 1.5's rule with the message that shows its fault:
# release 1.4's static mux, which R46's entry catches, on a set of seeds,
# and on a few seeds each one-line mutants of the select, a bench that
# expects the APB counts one edge later, and a power-up in test mode with
# pclk held low until the first shifts are done
OCC_APB_STATIC_RTL_DIR ?= build/occ_src/rtl
OCC_APB_STATIC_SEEDS ?= 1 2 3 4 5 6 7 8
OCC_APB_MUTANT_SEEDS ?= 1 2 3
OCC_APB_BAD_PERIOD ?= 1.111
OCC_APB_STATIC_SHOWS := apb_clk: B2 rose at [0-9.]+ ns while B1 was not low \(no pclk edge, entry at [0-9.]+ ns with pclk low and scan_clk high, R46\)

OCC_APB_MUTANTS := apb_pclk_no_sync apb_scan_no_sync apb_pclk_rising apb_scan_rising apb_pclk_early apb_scan_early \
	apb_pclk_unforced apb_scan_ungated

OCC_MUTANT_apb_pclk_no_sync := apb_clk_select.sv 38
OCC_MUTANT_OLD_apb_pclk_no_sync := mode_sync ||
OCC_MUTANT_NEW_apb_pclk_no_sync := test_mode ||
OCC_MUTANT_SHOWS_apb_pclk_no_sync := apb_clk: entry .*: A2 fell at F[01] and

OCC_MUTANT_apb_scan_no_sync := apb_clk_select.sv 39
OCC_MUTANT_OLD_apb_scan_no_sync := !mode_sync
OCC_MUTANT_NEW_apb_scan_no_sync := !test_mode
OCC_MUTANT_SHOWS_apb_scan_no_sync := apb_clk: exit .*: A2 rose at F[0-9] and B2 fell at F[01], expected

OCC_MUTANT_apb_pclk_rising := apb_clk_select.sv 41
OCC_MUTANT_OLD_apb_pclk_rising := DFFLQNx1_ASAP7_75t_R
OCC_MUTANT_NEW_apb_pclk_rising := DFFHQNx1_ASAP7_75t_R
OCC_MUTANT_SHOWS_apb_pclk_rising := apb_clk: A2 (rose|fell) at [0-9.]+ ns while A1 was not low

OCC_MUTANT_apb_scan_rising := apb_clk_select.sv 47
OCC_MUTANT_OLD_apb_scan_rising := DFFLQNx1_ASAP7_75t_R
OCC_MUTANT_NEW_apb_scan_rising := DFFHQNx1_ASAP7_75t_R
OCC_MUTANT_SHOWS_apb_scan_rising := apb_clk: .*B2 (rose|fell) at R[0-9]+, expected

OCC_MUTANT_apb_pclk_early := apb_clk_select.sv 38
OCC_MUTANT_OLD_apb_pclk_early := mode_sync || test_on
OCC_MUTANT_NEW_apb_pclk_early := mode_sync
OCC_MUTANT_SHOWS_apb_pclk_early := apb_clk: exit .*: A2 rose at F2 and

OCC_MUTANT_apb_scan_early := apb_clk_select.sv 39
OCC_MUTANT_OLD_apb_scan_early := !mode_sync || pll_on
OCC_MUTANT_NEW_apb_scan_early := !mode_sync
OCC_MUTANT_SHOWS_apb_scan_early := apb_clk: entry .*B2 rose at F2, expected

OCC_MUTANT_apb_pclk_unforced := apb_clk_select.sv 56
OCC_MUTANT_OLD_apb_pclk_unforced := pll_on || reset_hold
OCC_MUTANT_NEW_apb_pclk_unforced := pll_on
OCC_MUTANT_SHOWS_apb_pclk_unforced := apb_clk: x with pclk 1, A2 x and B2 0 at [0-9.]+ ns while presetn is asserted \(power-up\)

OCC_MUTANT_apb_scan_ungated := apb_clk_select.sv 57
OCC_MUTANT_OLD_apb_scan_ungated := test_on && !reset_hold
OCC_MUTANT_NEW_apb_scan_ungated := test_on
OCC_MUTANT_SHOWS_apb_scan_ungated := apb_clk: [01x] with pclk [01], A2 1 and B2 x at [0-9.]+ ns while presetn is asserted \(power-up\)

OCC_APB_COUNT_OFFSET_SHOWS := apb_clk: entry .*: last pclk pulse at R2, expected R3
OCC_APB_PCLK_HELD_SHOWS := apb_clk: no pulse for the shift edge at [0-9.]+ ns, apb_clk [0x] .*\(power-up in test mode\)

occ-apb-bad-inputs:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set, so the cell models cannot be found"; exit 1; }
	@test -d $(OCC_APB_STATIC_RTL_DIR) || { echo "$(OCC_APB_STATIC_RTL_DIR) is missing: make occ_src builds it"; exit 1; }
	@mkdir -p $(OCC_BAD_DIR)
	@$(foreach mutant,$(OCC_APB_MUTANTS),mkdir -p $(OCC_BAD_DIR)/$(mutant) && \
		python3 scripts/mutant_copy.py $(filter %/$(call occ_mutant_file,$(mutant)),$(OCC_SIM_RTL)) \
			$(word 2,$(OCC_MUTANT_$(mutant))) "$(OCC_MUTANT_OLD_$(mutant))" "$(OCC_MUTANT_NEW_$(mutant))" \
			$(basename $(call occ_mutant_file,$(mutant))) $(OCC_BAD_DIR)/$(mutant)/$(call occ_mutant_file,$(mutant)) &&) true
	@{ $(foreach seed,$(OCC_APB_STATIC_SEEDS),\
		$(call occ_bad_run,static_apb_mux,$(OCC_APB_BAD_PERIOD),$(seed),+define+OCC_STATIC_APB_MUX \
			$(call occ_rtl_list,$(OCC_APB_STATIC_RTL_DIR)) $(SIM_TB)/occ_tb.sv,$(OCC_APB_STATIC_SHOWS))) \
	$(foreach seed,$(OCC_APB_MUTANT_SEEDS),$(foreach mutant,$(OCC_APB_MUTANTS),\
		$(call occ_bad_run,$(mutant),$(OCC_APB_BAD_PERIOD),$(seed),$(call occ_mutant_sources,$(mutant)) $(SIM_TB)/occ_tb.sv,$(OCC_MUTANT_SHOWS_$(mutant)))) \
		$(call occ_bad_run,apb_count_offset,$(OCC_APB_BAD_PERIOD),$(seed),$(OCC_SIM_RTL) $(SIM_TB)/occ_tb.sv +count_offset=1,$(OCC_APB_COUNT_OFFSET_SHOWS)) \
		$(call occ_bad_run,pclk_held_at_power_up,$(OCC_APB_BAD_PERIOD),$(seed),$(OCC_SIM_RTL) $(SIM_TB)/occ_tb.sv +pclk_held_at_power_up,$(OCC_APB_PCLK_HELD_SHOWS))) \
	} > $(SIM_DIR)/occ_apb_bad_inputs.txt
	@cat $(SIM_DIR)/occ_apb_bad_inputs.txt
	@! grep -E -q ': (PASSES|fails for another reason)' $(SIM_DIR)/occ_apb_bad_inputs.txt

# A tester that shifts again once scan_en has been low for 20 ns after a
# capture, against the fourth rule, on a seed on which the next shift edge
# then ends a low phase at clk_out under half a scan_clk period
OCC_SHORT_WAIT_SEED ?= 48
OCC_SHORT_WAIT_PERIOD ?= 1.111
OCC_SHORT_WAIT_SHOWS := occ_(core|mem): low phase of [0-9.]+ ns before [0-9.]+ ns, under 5.0000 ns

.PHONY: occ-shift-wait-bad

occ-shift-wait-bad:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set, so the cell models cannot be found"; exit 1; }
	@mkdir -p $(OCC_BAD_DIR)
	@{ $(call occ_bad_run,short_shift_wait,$(OCC_SHORT_WAIT_PERIOD),$(OCC_SHORT_WAIT_SEED),$(call occ_apb_define,$(OCC_SIM_RTL)) \
		$(OCC_SIM_RTL) $(SIM_TB)/occ_tb.sv +short_shift_wait,$(OCC_SHORT_WAIT_SHOWS)) } > $(SIM_DIR)/occ_shift_wait_bad.txt
	@cat $(SIM_DIR)/occ_shift_wait_bad.txt
	@! grep -E -q ': (PASSES|fails for another reason)' $(SIM_DIR)/occ_shift_wait_bad.txt

xprop-sim:
	$(call sim_run,xprop,xprop_tb,$(SIM_TB)/xprop_tb.sv,)

# Expected to fail: rst_core_n is never asserted.
xprop-sim-bad:
	$(call sim_run,xprop_bad,xprop_tb,$(SIM_TB)/xprop_tb.sv,+skip_reset=core)

# Scan shift on the routed netlist and the chain list written beside it
SCAN_NETLIST ?= $(FLOW_DIR)/stitched.v
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/chains.txt
SCAN_SIM_DIR := $(SIM_DIR)/scan

# Both inputs are prepared again on every run, so that a change of either
# path takes effect. The kit has Verilog models of its RVT cells only, so
# the LVT and SLVT cells of the netlist are mapped onto the RVT models,
# which have the same functions.
# $(call scan_run,log name,plusargs)
define scan_run
	@mkdir -p $(SCAN_SIM_DIR)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set, so the cell models cannot be found"; exit 1; }
	@ls $(SIM_CELL_MODELS) > /dev/null
	tclsh scripts/scan_chains.tcl $(SCAN_CHAIN_LIST) $(SCAN_SIM_DIR)/scan_chains.svh
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(SCAN_NETLIST) > $(SCAN_SIM_DIR)/netlist_rvt.v
	poppy sim $(SIM_FLAGS) --top scan_tb +incdir+$(SCAN_SIM_DIR) \
		$(SCAN_SIM_DIR)/netlist_rvt.v $(SIM_VIEWS) $(SIM_TB)/scan_tb.sv \
		$(addprefix -v ,$(SIM_CELL_MODELS)) $(2) > $(SIM_DIR)/$(1).log 2>&1; \
	status=$$?; \
	cat $(SIM_DIR)/$(1).log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(SIM_DIR)/$(1).log)" = "BENCH PASS"
endef

scan-sim:
	$(call scan_run,scan,)

# Expected to fail: chain 3 is checked against one flip-flop more than listed.
scan-sim-bad:
	$(call scan_run,scan_bad,+longer_chain=3)

# One run of the block's testbench, which the caller judges from the log
# $(call kqm_bench_run,log,RTL list,model and bench,plusargs)
define kqm_bench_run
	@mkdir -p $(dir $(1))
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set, so the cell models cannot be found"; exit 1; }
	@ls $(SIM_CELL_MODELS) > /dev/null
	-poppy sim $(SIM_FLAGS) --top kqm_tb $(2) $(SIM_VIEWS) $(3) \
		$(addprefix -v ,$(SIM_CELL_MODELS)) $(4) > $(1) 2>&1
endef
