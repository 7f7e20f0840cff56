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
SIM_FLAGS := --timescale 1ns/1ps -nospecify --seed $(SIM_SEED) \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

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
OCC_PLUSARGS = $(if $(OCC_CORE_PERIOD_NS),+core_period_ns=$(OCC_CORE_PERIOD_NS))

occ-sim:
	$(call sim_run,occ,occ_tb,$(SIM_TB)/occ_tb.sv,$(OCC_PLUSARGS))

# Expected to fail: every capture is checked against one pulse more than asked.
occ-sim-bad:
	$(call sim_run,occ_bad,occ_tb,$(SIM_TB)/occ_tb.sv,$(strip +count_offset=1 $(OCC_PLUSARGS)))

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
