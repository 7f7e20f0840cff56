# Command lines of the synthesis, router and equivalence tools

SYNTH_TOOL := gatesyn
ROUTER_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Synthesis
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# One router session per stage. Under --no-guess a constraint that matches
# nothing, or a check_setup finding, stops the run with a failure.
ROUTER_STAGE = STAGE_CHECKS='$(2)' STAGE_SCRIPT=flow/$(1).tcl \
	$(ROUTER_TOOL) -threads $(or $(THREADS_$(1)),$(THREADS)) -no_splash --no-guess $(ALLOW_$(1)) -exit tools/hooks/stage.tcl

ROUTER_SCRIPT = $(ROUTER_TOOL) -threads $(THREADS) -no_splash --no-guess -exit $(1)

# The layout checks read both corners and every mode, as the later stages do
ROUTER_CHECK = $(ROUTER_TOOL) -threads $(THREADS) -no_splash --no-guess $(ALLOW_SCENES) -exit $(1)

# The detailed router runs on threads of its own
ROUTE_THREADS ?= 8
THREADS_drt = $(ROUTE_THREADS)

# The timing script judges unconstrained endpoints itself, because the
# router's check_setup also lists those that only a maximum delay bounds.
# Inputs without a delay are the resets, which a maximum delay bounds, and
# a clock port that its mode leaves unused.
ALLOW_report_timing := --allow STA-9764,STA-9760

# The stages after placement time every mode at both corners in one session.
# Each mode's scenes share the macros' only, typical, Liberty, which is read
# once for each corner (STA-1140). The fast Liberty of the RVT SIMPLE cells
# has other arcs than the slow one for XOR2 and XNOR2, which that corner
# passes by (STA-1122), as sign-off's timer does. A command that names no
# scene takes the first of its mode (STA-1556); the reports name theirs.
ALLOW_SCENES := --allow STA-1140,STA-1122,STA-1556
ALLOW_cts := $(ALLOW_SCENES)
ALLOW_grt := $(ALLOW_SCENES)
# The technology LEF gives M5 and Pad density limits that no router step
# keeps (DRT-9890); density is a matter of fill.
ALLOW_drt := $(ALLOW_SCENES),DRT-9890
ALLOW_final := $(ALLOW_SCENES)

# Checks by which each router stage ends
CHECKS_floorplan :=
CHECKS_pdn := power_grid
CHECKS_scan_swap :=
CHECKS_place := placement power_grid
CHECKS_report_timing := clocked
CHECKS_scan_stitch := placement
CHECKS_cts := placement
CHECKS_grt := placement
CHECKS_drt := routed
CHECKS_fill := placement routed
CHECKS_final := placement routed

# Equivalence of a netlist with the RTL. The checker refuses paths through
# links and inputs in its working folder, so it runs in the real build
# folder with its inputs one folder below. $(1) names the job, $(2) is the
# netlist, $(3) lists outputs that leave the comparison: they leave the
# reference, and become plain wires in a copy of the netlist. $(4) and $(5)
# give other RTL and synthesis stages than the flow's, for the ECO.
EQUIV_LIBS = $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib))

define EQUIVALENCE
	@rm -rf $(EQ_ROOT)/$(1) && mkdir -p $(EQ_ROOT)/$(1)/in
	@$(SYNTH_TOOL) ref --top $(TOP) $(EQUIV_LIBS) -o $(EQ_ROOT)/$(1)/in/ref.v \
		--findings $(EQ_ROOT)/$(1)/in/ref.findings $(addprefix --remove-port ,$(3)) $(or $(4),$(FLOW_RTL)) > $(EQ_ROOT)/$(1)/ref.log 2>&1
	@sed -e '' $(foreach port,$(3),-e '/^    $(port),$$/d' -e 's/^ output \(.*\) $(port);$$/ wire \1 $(port);/') \
		$(2) > $(EQ_ROOT)/$(1)/in/net.v
	@cp -r $(or $(5),$(FLOW_DIR)/synth_stages) $(EQ_ROOT)/$(1)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_mem, pclk, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eq.log"; } > $(EQ_ROOT)/$(1)/job.yaml
	@cd $(EQ_ROOT)/$(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -o "Verdict: [A-Z]*" $(EQ_ROOT)/$(1)/run.log
endef

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(ROUTER_TOOL) --version; $(EQUIV_TOOL) --version; poppy --version

# Functional ECO on the routed database: the stage ends with a detailed
# route, so it runs on the router's threads and allows what that stage does
THREADS_eco = $(ROUTE_THREADS)
ALLOW_eco := $(ALLOW_drt)
CHECKS_eco := placement routed

# Metal-only ECO on spare cells: the stage ends with a detailed route, as
# the functional ECO does
THREADS_spare_eco = $(ROUTE_THREADS)
ALLOW_spare_eco := $(ALLOW_drt)
CHECKS_spare_eco := placement routed

# Equivalence of a unit cut out of a netlist with its RTL module. $(1) names
# the job, $(2) is the unit's netlist, $(3) the RTL files, $(4) the module
# and $(5) its clocks.
define EQUIVALENCE_UNIT
	@rm -rf $(EQ_ROOT)/$(1) && mkdir -p $(EQ_ROOT)/$(1)/in
	@$(SYNTH_TOOL) ref --top $(4) $(EQUIV_LIBS) -o $(EQ_ROOT)/$(1)/in/ref.v \
		--findings $(EQ_ROOT)/$(1)/in/ref.findings $(3) > $(EQ_ROOT)/$(1)/ref.log 2>&1
	@cp $(2) $(EQ_ROOT)/$(1)/in/net.v
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(4)'"; \
	  echo "verilog_design2_top: '$(4)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(5))]"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eq.log"; } > $(EQ_ROOT)/$(1)/job.yaml
	@cd $(EQ_ROOT)/$(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -o "Verdict: [A-Z]*" $(EQ_ROOT)/$(1)/run.log
endef
