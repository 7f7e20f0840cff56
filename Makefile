# Kimbolton-QM: synthesis, layout through placement, equivalence and checks

TOP := kimbolton_qm
THREADS ?= 4
BUILD := build
ECO_DIR := $(BUILD)/eco
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
EQ_WALL_S ?= 1800

RTL := rtl/kqm_pkg.sv $(filter-out rtl/kqm_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Release 1.1's sources: the patch in eco/ applied to a copy of the frozen
# RTL, model and testbench
ECO_PATCH := eco/epochs.patch
ECO_SRC := $(ECO_DIR)/src
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

# Release 1.0's layout, on which the ECO builds release 1.1
RELEASE_DIR := $(BUILD)/flow

# Release 1.3's sources: its patch applied after release 1.1's
OCC_PATCH := eco/modes.patch
OCC_SRC := $(BUILD)/occ_src
OCC_RTL := $(OCC_SRC)/rtl/kqm_pkg.sv $(sort $(filter-out $(OCC_SRC)/rtl/kqm_pkg.sv,\
	$(patsubst rtl/%,$(OCC_SRC)/rtl/%,$(RTL)) $(OCC_SRC)/rtl/clk_select.sv))

# Release 1.5's sources: its patch applied after release 1.3's. The static
# clock mux then has no instance left and stays out of the list.
V15_PATCH := eco/apb_select.patch
V15_SRC := $(BUILD)/v15_src
V15_RTL := $(V15_SRC)/rtl/kqm_pkg.sv $(sort $(filter-out $(V15_SRC)/rtl/kqm_pkg.sv $(V15_SRC)/rtl/clk_mux.sv,\
	$(patsubst rtl/%,$(V15_SRC)/rtl/%,$(RTL)) $(V15_SRC)/rtl/clk_select.sv $(V15_SRC)/rtl/apb_clk_select.sv))

# Release 1.6's sources: its patch applied after release 1.5's
V16_PATCH := eco/mends.patch
V16_SRC := $(BUILD)/v16_src
V16_RTL := $(V16_SRC)/rtl/kqm_pkg.sv $(sort $(filter-out $(V16_SRC)/rtl/kqm_pkg.sv $(V16_SRC)/rtl/clk_mux.sv,\
	$(patsubst rtl/%,$(V16_SRC)/rtl/%,$(RTL)) $(V16_SRC)/rtl/clk_select.sv $(V16_SRC)/rtl/apb_clk_select.sv \
	$(V16_SRC)/rtl/rst_sync_clocked.sv))

# Speed grade. Left empty, the flow builds release 1.0 in build/flow, on
# which the ECO builds release 1.1. GRADE=1ghz lays out release 1.1's
# function again with the core clock at 1 GHz, in build/flow_1ghz, with the
# constraints of constraints/1ghz and the settings of flow/grade_1ghz.tcl,
# and with the pins of release 1.1's final layout. GRADE=1v4 lays out
# release 1.3's function again at 900 MHz, with spare cells and clock
# gating, in build/1v4. GRADE=1v5 makes release 1.5's APB clock select in
# metal from those spare cells, on release 1.4's final database, in
# build/1v5; its settings add to release 1.4's. GRADE=1v6 lays out release
# 1.6's RTL again at 900 MHz in build/1v6, with release 1.4's settings and
# release 1.5's constraints.
GRADE ?=
ifeq ($(GRADE),)
FLOW_DIR := $(RELEASE_DIR)
FLOW_RTL := $(RTL)
SIGNOFF_CONFIG := signoff/$(TOP).toml
GRADE_SETTINGS :=
PIN_SOURCE :=
else
FLOW_DIR := $(BUILD)/$(if $(filter 1v4 1v5 1v6,$(GRADE)),$(GRADE),flow_$(GRADE))
FLOW_RTL := $(if $(filter 1v6,$(GRADE)),$(V16_RTL),$(if $(filter 1v5,$(GRADE)),$(V15_RTL),\
	$(if $(filter 1v4,$(GRADE)),$(OCC_RTL),$(ECO_RTL))))
SIGNOFF_CONFIG := signoff/$(TOP)_$(GRADE).toml
GRADE_SETTINGS := $(if $(filter 1v5 1v6,$(GRADE)),flow/grade_1v4.tcl) flow/grade_$(GRADE).tcl
PIN_SOURCE := $(ECO_DIR)/final.def
# Release 1.3's layouts are ECOs, whose databases stand in build/<layout>
VIEW_SOURCE := $(if $(filter occ 1ghz_occ,$(GRADE)),$(BUILD)/$(GRADE),$(FLOW_DIR))
VIEWS_DIR := $(BUILD)/views_$(GRADE)
VIEWS_CHECK_DIR := $(BUILD)/views_check_$(GRADE)
endif
export GRADE PIN_SOURCE
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
MODES := func shift capture

CELL_LIBS := $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))))
MACRO_LIBS := views/sram2p_128x64.lib views/sram2pm_128x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
MACRO_LEFS := views/sram2p_128x64.lef views/sram2pm_128x64.lef \
	views/fakeram_256x64.lef views/fakeram_256x128.lef
FLOW_SETTINGS := flow/settings.tcl flow/common.tcl $(GRADE_SETTINGS) \
	$(if $(filter 1v5 1v6,$(GRADE)),$(wildcard constraints/occ/*.sdc constraints/1v5/*.sdc))

RTL_FILES = $(FLOW_RTL)
export FLOW_HOME FLOW_DIR PLATFORM_DIR SIGNOFF_DIR THREADS RTL_FILES

comma := ,
empty :=
space := $(empty) $(empty)

.DEFAULT_GOAL := all

include $(sort $(wildcard tools/*.mk))

EQ_ROOT := $(shell mkdir -p $(FLOW_DIR) && realpath $(FLOW_DIR))/eq

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: signoff power_sources all flow synth floorplan pdn scan_swap place timing equivalence early \
	check_floorplan check_floorplan_fails bench_signoff ci versions clean FORCE \
	scan_stitch cts route fill final clock_report clock_report_fails slvt_share slvt_share_fails layout \
	equivalence_final mutant_proofs

all: flow

flow: timing

# A stage runs again only when the content of its inputs changes. Its hash
# file is rewritten only when the hash differs, so its date tells make that.
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage logs to its own file and shows the end of it on a failure
logged = @echo "$(1)"; $(2) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/$(1).log; exit 1; }

# A layout stage also ends its log with its wall time
timed = @echo "$(1)"; start=$$(date +%s); $(2) > $(FLOW_DIR)/$(1).log 2>&1; status=$$?; \
	echo "$(1): wall time $$(($$(date +%s) - start)) s" >> $(FLOW_DIR)/$(1).log; \
	if [ $$status -ne 0 ]; then tail -40 $(FLOW_DIR)/$(1).log; exit 1; fi

# Synthesis
synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.hash: $(FLOW_RTL) $(CONSTRAINTS) $(MACRO_LIBS) $(MACRO_LEFS) tools/synth.tcl $(FLOW_SETTINGS) FORCE
	$(call input_hash,$(TOP))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.hash
	$(call logged,synth,$(SYNTHESIZE))
	@cat $(FLOW_DIR)/cells_by_unit.txt

# Floorplan, power grid and scan flops
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan_swap: $(FLOW_DIR)/scan.odb

# A grade's pin source counts by content only, so that a grade's run never
# rebuilds the release that it takes its pins from
$(FLOW_DIR)/floorplan.hash: $(FLOW_DIR)/synth.v flow/floorplan.tcl $(FLOW_SETTINGS) $(MACRO_LEFS) FORCE
	$(call input_hash,$(if $(PIN_SOURCE),$(shell sha256sum $(PIN_SOURCE) || echo missing)))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.hash
	$(call logged,floorplan,$(call ROUTER_STAGE,floorplan,$(CHECKS_floorplan)))
	@grep '^floorplan:' $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/pdn.hash: $(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_SETTINGS) FORCE
	$(call input_hash)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.hash
	$(call logged,pdn,$(call ROUTER_STAGE,pdn,$(CHECKS_pdn)))

$(FLOW_DIR)/scan.hash: $(FLOW_DIR)/pdn.odb flow/scan_swap.tcl $(FLOW_SETTINGS) FORCE
	$(call input_hash)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.hash
	$(call logged,scan_swap,$(call ROUTER_STAGE,scan_swap,$(CHECKS_scan_swap)))
	@grep '^scan_swap:' $(FLOW_DIR)/scan_swap.log

# Placement, and timing of the placed design in each mode
place: $(FLOW_DIR)/placed.odb

$(FLOW_DIR)/place.hash: $(FLOW_DIR)/scan.odb flow/place.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(call input_hash)

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/place.hash
	$(call logged,place,$(call ROUTER_STAGE,place,$(CHECKS_place)))
	@grep 'utilization' $(FLOW_DIR)/place.log

timing: $(FLOW_DIR)/timing/summary.txt

$(FLOW_DIR)/timing/%.hash: $(FLOW_DIR)/placed.odb flow/report_timing.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(call input_hash,$*)

$(FLOW_DIR)/timing/%.summary.txt: $(FLOW_DIR)/timing/%.hash
	$(call logged,timing_$*,TIMING_MODE=$* $(call ROUTER_STAGE,report_timing,$(CHECKS_report_timing)))

$(FLOW_DIR)/timing/summary.txt: $(foreach mode,$(MODES),$(FLOW_DIR)/timing/$(mode).summary.txt)
	@{ head -1 $<; for file in $^; do tail -n +2 $$file; done; } > $@
	@cat $@

# Layout after placement: scan chains, clock trees, global and detailed
# route, fill, and the final database, DEF, netlist and GDS
LAYOUT_SETTINGS := $(FLOW_SETTINGS) flow/scenes.tcl

scan_stitch: $(FLOW_DIR)/stitched.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/routed.odb
fill: $(FLOW_DIR)/filled.odb
final: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/scan_stitch.hash: $(FLOW_DIR)/placed.odb flow/scan_stitch.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) FORCE
	$(call input_hash)

$(FLOW_DIR)/stitched.odb: $(FLOW_DIR)/scan_stitch.hash
	$(call timed,scan_stitch,$(call ROUTER_STAGE,scan_stitch,$(CHECKS_scan_stitch)))
	@grep '^scan_stitch: domain' $(FLOW_DIR)/scan_stitch.log

$(FLOW_DIR)/cts.hash: $(FLOW_DIR)/stitched.odb flow/cts.tcl $(LAYOUT_SETTINGS) $(CONSTRAINTS) FORCE
	$(call input_hash)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.hash
	$(call timed,cts,$(call ROUTER_STAGE,cts,$(CHECKS_cts)))
	@cat $(FLOW_DIR)/cts.timing.txt

$(FLOW_DIR)/grt.hash: $(FLOW_DIR)/cts.odb flow/grt.tcl $(LAYOUT_SETTINGS) $(CONSTRAINTS) FORCE
	$(call input_hash)

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.hash
	$(call timed,grt,$(call ROUTER_STAGE,grt,$(CHECKS_grt)))
	@cat $(FLOW_DIR)/grt.timing.txt

$(FLOW_DIR)/drt.hash: $(FLOW_DIR)/grt.odb flow/drt.tcl $(LAYOUT_SETTINGS) $(CONSTRAINTS) FORCE
	$(call input_hash)

ifneq ($(GRADE),1v5)
$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/drt.hash
	$(call timed,drt,$(call ROUTER_STAGE,drt,$(CHECKS_drt)))
	@grep '^drt:' $(FLOW_DIR)/drt.log

$(FLOW_DIR)/fill.hash: $(FLOW_DIR)/routed.odb flow/fill.tcl $(FLOW_SETTINGS) FORCE
	$(call input_hash)

$(FLOW_DIR)/filled.odb: $(FLOW_DIR)/fill.hash
	$(call timed,fill,$(call ROUTER_STAGE,fill,$(CHECKS_fill)))
else
# Release 1.5: the spare cells that the connection file names take their
# nets on release 1.4's final database, which the recursive make brings up
# to date first, and only the changed nets are routed again. No cell
# changes, so the fill stays release 1.4's and the scan chains too.
V15_BASE := $(BUILD)/1v4
V15_SPARES := eco/apb_select_spares.txt

$(V15_BASE)/final.odb: FORCE
	@$(MAKE) --no-print-directory GRADE=1v4 final

$(FLOW_DIR)/spare_eco.hash: $(V15_BASE)/final.odb $(V15_SPARES) flow/spare_eco.tcl $(LAYOUT_SETTINGS) FORCE
	$(call input_hash)

$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/spare_eco.hash
	$(call timed,spare_eco,ECO_START=$(V15_BASE)/final.odb ECO_SPARES=$(V15_SPARES) \
		$(call ROUTER_STAGE,spare_eco,$(CHECKS_spare_eco)))
	@grep '^spare_eco:' $(FLOW_DIR)/spare_eco.log

$(FLOW_DIR)/filled.odb: $(FLOW_DIR)/routed.odb
	cp $< $@

$(FLOW_DIR)/chains.txt: $(FLOW_DIR)/routed.odb
	cp $(V15_BASE)/chains.txt $@
endif

$(FLOW_DIR)/final.hash: $(FLOW_DIR)/filled.odb flow/final.tcl scripts/stream_gds.py $(LAYOUT_SETTINGS) $(CONSTRAINTS) FORCE
	$(call input_hash)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds &: $(FLOW_DIR)/final.hash
	$(call timed,final,$(call ROUTER_STAGE,final,$(CHECKS_final)))
	@grep '^final:\|^stream_gds:' $(FLOW_DIR)/final.log

# Own checks of the final layout: skew and insertion delay of the core and
# memory clocks in every mode, and the SLVT share. Each is also seen to fail
# under a limit that the layout cannot meet.
clock_report: $(FLOW_DIR)/clock_report.txt
slvt_share: $(FLOW_DIR)/slvt_share.txt

$(FLOW_DIR)/clock_report.txt: $(FLOW_DIR)/final.odb scripts/clock_report.tcl $(LAYOUT_SETTINGS) $(CONSTRAINTS)
	$(call timed,clock_report,CHECK_DB=$(FLOW_DIR)/final.odb CHECK_REPORT=$@ $(call ROUTER_CHECK,scripts/clock_report.tcl))
	@cat $@

$(FLOW_DIR)/slvt_share.txt: $(FLOW_DIR)/final.odb scripts/slvt_share.tcl $(FLOW_SETTINGS)
	$(call timed,slvt_share,CHECK_DB=$(FLOW_DIR)/final.odb CHECK_REPORT=$@ $(call ROUTER_CHECK,scripts/slvt_share.tcl))
	@cat $@

clock_report_fails: $(FLOW_DIR)/final.odb
	@if CHECK_DB=$(FLOW_DIR)/final.odb CHECK_REPORT=$(FLOW_DIR)/clock_report_tight.txt CLOCK_SKEW_LIMIT=5 \
		$(call ROUTER_CHECK,scripts/clock_report.tcl) > $(FLOW_DIR)/clock_report_fails.log 2>&1; then \
		echo "clock_report passed a skew limit of 5 ps"; exit 1; fi
	@grep 'over the limits' $(FLOW_DIR)/clock_report_fails.log

slvt_share_fails: $(FLOW_DIR)/final.odb
	@if CHECK_DB=$(FLOW_DIR)/final.odb CHECK_REPORT=$(FLOW_DIR)/slvt_share_tight.txt SLVT_LIMIT=1 \
		$(call ROUTER_CHECK,scripts/slvt_share.tcl) > $(FLOW_DIR)/slvt_share_fails.log 2>&1; then \
		echo "slvt_share passed a limit of 1%"; exit 1; fi
	@grep 'is over' $(FLOW_DIR)/slvt_share_fails.log

# Worst paths of every mode on the final layout, setup at the slow corner
# and hold at the fast one, and the clock at the RAMs and their neighbours.
# Each corner is timed in a session of its own, both at once. The report is
# also seen to refuse a run without the SPEF, one on a SPEF that holds only
# part of the nets, and one without the database.
.PHONY: worst_paths worst_paths_fails

PATH_CORNERS := slow fast
PATHS_DIR ?= $(FLOW_DIR)

# The report ends by the timing reports' own checks
WORST_PATHS = STAGE_CHECKS='$(CHECKS_report_timing)' STAGE_SCRIPT=scripts/worst_paths.tcl \
	$(call ROUTER_CHECK,tools/hooks/stage.tcl)

worst_paths: $(PATHS_DIR)/worst_paths.txt worst_paths_fails

$(PATHS_DIR)/worst_paths.txt: $(PATHS_DIR)/final.odb scripts/worst_paths.tcl $(LAYOUT_SETTINGS) $(CONSTRAINTS)
	@rm -f $@
	@echo "worst_paths"; start=$$(date +%s); pids=""; \
	for corner in $(PATH_CORNERS); do \
		{ corner_start=$$(date +%s); \
		  CHECK_DB=$(PATHS_DIR)/final.odb CHECK_SPEF=$(PATHS_DIR)/final.spef CHECK_CORNER=$$corner \
		  CHECK_REPORT=$(PATHS_DIR)/worst_paths_$$corner.txt $(WORST_PATHS); status=$$?; \
		  echo "worst_paths_$$corner: wall time $$(($$(date +%s) - corner_start)) s"; exit $$status; } \
			> $(PATHS_DIR)/worst_paths_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	failed=""; set -- $(PATH_CORNERS); \
	for pid in $$pids; do \
		wait $$pid || failed="$$failed $$1"; shift; \
	done; \
	echo "worst_paths: wall time $$(($$(date +%s) - start)) s"; \
	for corner in $$failed; do tail -20 $(PATHS_DIR)/worst_paths_$$corner.log; done; \
	[ -z "$$failed" ] || { echo "worst_paths failed at:$$failed"; exit 1; }
	@cat $(foreach corner,$(PATH_CORNERS),$(PATHS_DIR)/worst_paths_$(corner).txt) > $@
	@cat $@

worst_paths_fails: $(PATHS_DIR)/final.odb
	@if CHECK_DB=$(PATHS_DIR)/final.odb CHECK_SPEF= CHECK_CORNER=slow CHECK_REPORT=$(PATHS_DIR)/worst_paths_unread.txt \
		$(WORST_PATHS) > $(PATHS_DIR)/worst_paths_fails.log 2>&1; then \
		echo "worst_paths ran without the SPEF"; exit 1; fi
	@grep 'CHECK_SPEF is not set' $(PATHS_DIR)/worst_paths_fails.log
	@awk '/^\*D_NET/ { nets++ } nets <= 1000' $(PATHS_DIR)/final.spef > $(PATHS_DIR)/worst_paths_part.spef
	@if CHECK_DB=$(PATHS_DIR)/final.odb CHECK_SPEF=$(PATHS_DIR)/worst_paths_part.spef CHECK_CORNER=slow \
		CHECK_REPORT=$(PATHS_DIR)/worst_paths_unread.txt $(WORST_PATHS) >> $(PATHS_DIR)/worst_paths_fails.log 2>&1; then \
		echo "worst_paths ran on a SPEF with 1000 nets"; exit 1; fi
	@grep 'has no parasitics in' $(PATHS_DIR)/worst_paths_fails.log
	@if CHECK_DB=$(PATHS_DIR)/missing.odb CHECK_SPEF=$(PATHS_DIR)/final.spef CHECK_CORNER=slow \
		CHECK_REPORT=$(PATHS_DIR)/worst_paths_unread.txt $(WORST_PATHS) >> $(PATHS_DIR)/worst_paths_fails.log 2>&1; then \
		echo "worst_paths ran on a database that does not exist"; exit 1; fi
	@grep 'missing.odb does not exist' $(PATHS_DIR)/worst_paths_fails.log

# Tables of the integration notes, from the final layout

.PHONY: pin_table pin_table_fails clock_arrival

# The DEF is written with the final database
$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb

# Pin tables, committed as doc/pins.rst, which the integration notes include.
# The target fails when the committed tables differ from the layout's.
PIN_DEF ?= $(FLOW_DIR)/final.def

# $(call pin_table_check,DEF,table): the tables of DEF, compared with the committed ones
pin_table_check = python3 scripts/pin_table.py $(1) $(2) && \
	if cmp -s $(2) doc/pins.rst; then true; else echo "doc/pins.rst differs from the tables of $(1); copy $(2)"; false; fi

pin_table: $(PIN_DEF)
	@$(call pin_table_check,$(PIN_DEF),$(FLOW_DIR)/pins.rst)

# The same comparison seen to fail on a copy of the DEF with enq_valid moved
# one M6 track north
pin_table_fails: $(PIN_DEF)
	@awk '/^ *- enq_valid /{pin = 1} pin && /\+ (PLACED|FIXED) /{$$5 += 64; pin = 0} {print}' $(PIN_DEF) \
		> $(FLOW_DIR)/pin_moved.def
	@if ($(call pin_table_check,$(FLOW_DIR)/pin_moved.def,$(FLOW_DIR)/pins_moved.rst)) \
		> $(FLOW_DIR)/pin_table_fails.log 2>&1; then \
		echo "pin_table passed a moved pin"; exit 1; fi
	@grep 'differs' $(FLOW_DIR)/pin_table_fails.log
	@diff doc/pins.rst $(FLOW_DIR)/pins_moved.rst | grep '^[<>]'

# Clock arrival at the controllers, the APB clock mux and the registers of
# every clock, in every mode and at both corners
ARRIVAL_DB ?= $(FLOW_DIR)/final.odb
ARRIVAL_DIR ?= $(FLOW_DIR)

clock_arrival: $(ARRIVAL_DB) scripts/clock_arrival.tcl $(LAYOUT_SETTINGS) $(CONSTRAINTS)
	@echo "clock_arrival"; FLOW_DIR=$(ARRIVAL_DIR) CHECK_DB=$(ARRIVAL_DB) CHECK_REPORT=$(ARRIVAL_DIR)/clock_arrival.txt \
		$(call ROUTER_CHECK,scripts/clock_arrival.tcl) > $(ARRIVAL_DIR)/clock_arrival.log 2>&1 || \
		{ tail -40 $(ARRIVAL_DIR)/clock_arrival.log; exit 1; }
	@cat $(ARRIVAL_DIR)/clock_arrival.txt

# Hand-off views of the block, written from a final layout: GDS, LEF, netlist,
# parasitics, constraints and a timing model for each mode and corner, and the
# two-port RAM views generated again. The top level takes release 1.6's, which
# GRADE=1v6 writes into build/views_1v6. Without a grade they come from the
# release 1.1 layout into build/views; VIEW_SOURCE=build/flow
# VIEWS_DIR=build/views_1v0 writes those of release 1.0.

VIEW_SOURCE ?= $(ECO_DIR)
VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := ss ff tt
VIEW_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_SPEFS := $(VIEWS_DIR)/$(TOP)_max.spef $(VIEWS_DIR)/$(TOP)_min.spef
VIEW_SRAMS := $(foreach macro,sram2p_128x64 sram2pm_128x64,$(foreach kind,lef lib v,$(VIEWS_DIR)/sram/$(macro).$(kind))) \
	$(foreach macro,fakeram_256x64 fakeram_256x128,$(VIEWS_DIR)/sram/$(macro).lef)
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
	$(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_SRAMS)
VIEW_SETTINGS := $(FLOW_SETTINGS) flow/scenes.tcl

export VIEWS_DIR

.PHONY: views

# Every view, each seen to be there and not empty
views: $(VIEW_FILES)
	@for file in $^; do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	@echo "views: $(words $^) files in $(VIEWS_DIR)"

# Each router session logs to a file of its own and shows its end on a failure
view_logged = @mkdir -p $(VIEWS_DIR)/logs; echo "$(1)"; FLOW_DIR=$(VIEW_SOURCE) $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 || \
	{ tail -40 $(VIEWS_DIR)/logs/$(1).log; exit 1; }

# GDS and netlist as the final stage wrote them
$(VIEWS_DIR)/$(TOP).gds: $(VIEW_SOURCE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEW_SOURCE)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Parasitics. The kit's rules hold one process model, so the minimum RC is a
# copy of the maximum (flow/views_parasitics.tcl says more).
$(VIEWS_DIR)/$(TOP)_max.spef: $(VIEW_SOURCE)/final.odb flow/views_parasitics.tcl $(FLOW_SETTINGS)
	$(call view_logged,views_parasitics,$(call ROUTER_SCRIPT,flow/views_parasitics.tcl))

$(VIEWS_DIR)/$(TOP)_min.spef: $(VIEWS_DIR)/$(TOP)_max.spef
	cp $< $@

# LEF abstract
$(VIEWS_DIR)/$(TOP).lef: $(VIEW_SOURCE)/final.odb flow/views_abstract.tcl $(FLOW_SETTINGS)
	$(call view_logged,views_abstract,$(call ROUTER_SCRIPT,flow/views_abstract.tcl))
	@grep '^views_abstract:' $(VIEWS_DIR)/logs/views_abstract.log

# Constraints of each mode, as the top level reads them
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_SOURCE)/final.odb $(VIEW_SPEFS) flow/views_sdc.tcl $(VIEW_SETTINGS) \
		$(CONSTRAINTS) $(MACRO_LIBS)
	$(call view_logged,views_sdc_$*,VIEW_MODE=$* $(call ROUTER_CHECK,flow/views_sdc.tcl))

# Timing model of each mode at each corner (kimbolton_qm_func_ss.lib and so on)
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEW_SOURCE)/final.odb $(VIEW_SPEFS) flow/views_timing.tcl $(VIEW_SETTINGS) \
		$(CONSTRAINTS) $(MACRO_LIBS)
	$(call view_logged,views_timing_$*,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		$(call ROUTER_STAGE,views_timing,))

# At most two router sessions run at once, whatever make's -j. The LEF, the
# timing models and the constraints go in two lanes, and each session of a
# lane waits for the one before it.
VIEW_LANE_A := $(VIEWS_DIR)/$(TOP).lef $(filter %_ss.lib %_tt.lib,$(VIEW_LIBS))
VIEW_LANE_B := $(VIEW_SDCS) $(filter %_ff.lib,$(VIEW_LIBS))

define view_lane
$(if $(word 2,$(1)),$(eval $(word 2,$(1)): | $(word 1,$(1)))$(call view_lane,$(wordlist 2,$(words $(1)),$(1))))
endef
$(call view_lane,$(VIEW_LANE_A))
$(call view_lane,$(VIEW_LANE_B))

# The two-port RAM views, generated again, which sign-off compares with the
# committed ones in views/
$(VIEW_SRAMS) &: scripts/gen_sram_views.tcl
	tclsh scripts/gen_sram_views.tcl $(VIEWS_DIR)/sram

# Check of the hand-off views: port timing through the timing models against
# the block's flat timing, and the LEF against the floorplan. Both are also
# seen to fail on bad copies of the views.

VIEWS_CHECK_DIR ?= $(BUILD)/views_check
VIEWS_CORNERS := slow fast
VIEWS_TAG_slow := ss
VIEWS_TAG_fast := ff
VIEWS_TAGS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TAG_$(corner)))

# The views top is timed with port delays from the flat run (model), which
# checks the timing models, and with the views' own constraints (sdc),
# which the stand-in views lack (VIEWS_TOPS=model for those)
VIEWS_TOPS ?= model sdc
VIEWS_SIDES := flat $(subst model,view,$(VIEWS_TOPS))

.PHONY: views_check views_check_timing views_check_lef views_check_fails

# One router session: $(1) mode, $(2) corner, $(3) flat, view or sdc, $(4) views
# folder, $(5) results folder. It ends by the checks of the timing runs and
# lets their messages pass, because it reads the same constraints.
views_session = @echo "views_check: $(3) $(1) $(VIEWS_TAG_$(2))"; mkdir -p $(5); \
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SIDE=$(3) VIEWS_DIR=$(4) VIEWS_RESULTS=$(5) \
	STAGE_CHECKS='$(CHECKS_report_timing)' STAGE_SCRIPT=scripts/views_check_timing.tcl \
	$(call ROUTER_SCRIPT,$(ALLOW_report_timing) tools/hooks/stage.tcl) > $(5)/$(1)_$(VIEWS_TAG_$(2))_$(3).log 2>&1 || \
	{ tail -20 $(5)/$(1)_$(VIEWS_TAG_$(2))_$(3).log; exit 1; }

views_compare = VIEWS_RESULTS=$(1) VIEWS_MODES='$(2)' VIEWS_CORNERS='$(3)' VIEWS_TOPS='$(4)' VIEWS_TABLE=$(5) \
	tclsh scripts/views_check_compare.tcl

VIEWS_FLAT_INPUTS := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_max.spef $(VIEWS_DIR)/$(TOP)_min.spef \
	scripts/views_check_timing.tcl $(CONSTRAINTS) $(LAYOUT_SETTINGS)
VIEWS_TOP := tests/cases/views_top.v
# A grade's views top reads constraints of its own period
VIEWS_TOP_DIR_1ghz := tests/cases/1ghz
VIEWS_TOP_DIR_1ghz_occ := tests/cases/1ghz

define views_timing_rules
$(VIEWS_CHECK_DIR)/$(1)_$(VIEWS_TAG_$(2))_flat.txt: $(VIEWS_FLAT_INPUTS)
	$$(call views_session,$(1),$(2),flat,$(VIEWS_DIR),$(VIEWS_CHECK_DIR))

$(VIEWS_CHECK_DIR)/$(1)_$(VIEWS_TAG_$(2))_view.txt: $(VIEWS_CHECK_DIR)/$(1)_$(VIEWS_TAG_$(2))_flat.txt \
		$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_$(1)_$(VIEWS_TAG_$(2)).lib $(VIEWS_TOP) tests/cases/views_top_$(1).sdc \
		$(if $(VIEWS_TOP_DIR_$(GRADE)),$(VIEWS_TOP_DIR_$(GRADE))/views_top_$(1).sdc)
	$$(call views_session,$(1),$(2),view,$(VIEWS_DIR),$(VIEWS_CHECK_DIR))

$(VIEWS_CHECK_DIR)/$(1)_$(VIEWS_TAG_$(2))_sdc.txt: $(VIEWS_CHECK_DIR)/$(1)_$(VIEWS_TAG_$(2))_flat.txt \
		$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_$(1)_$(VIEWS_TAG_$(2)).lib $(VIEWS_TOP) $(VIEWS_DIR)/$(TOP)_$(1).sdc
	$$(call views_session,$(1),$(2),sdc,$(VIEWS_DIR),$(VIEWS_CHECK_DIR))
endef
$(foreach mode,$(MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_timing_rules,$(mode),$(corner)))))

VIEWS_RESULTS := $(foreach mode,$(MODES),$(foreach tag,$(VIEWS_TAGS),\
	$(foreach side,$(VIEWS_SIDES),$(VIEWS_CHECK_DIR)/$(mode)_$(tag)_$(side).txt)))

# The table and the LEF report stay beside the target when the check fails
$(VIEWS_CHECK_DIR)/timing.txt: $(VIEWS_RESULTS) scripts/views_check_compare.tcl
	@$(call views_compare,$(VIEWS_CHECK_DIR),$(MODES),$(VIEWS_TAGS),$(VIEWS_TOPS),$(VIEWS_CHECK_DIR)/timing_table.txt)
	@cp $(VIEWS_CHECK_DIR)/timing_table.txt $@

$(VIEWS_CHECK_DIR)/lef.txt: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v scripts/views_check_lef.tcl $(FLOW_SETTINGS)
	@echo "views_check: LEF"
	@mkdir -p $(@D)
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEF_REPORT=$(@D)/lef_report.txt $(call ROUTER_SCRIPT,scripts/views_check_lef.tcl) \
		> $(@D)/lef.log 2>&1 || { grep '^views_check_lef' $(@D)/lef.log | tail -20; exit 1; }
	@cp $(@D)/lef_report.txt $@
	@cat $@

# make -k views_check runs both parts where the first fails
views_check_timing: views $(VIEWS_CHECK_DIR)/timing.txt
views_check_lef: views $(VIEWS_CHECK_DIR)/lef.txt
views_check: views_check_timing views_check_lef

# Bad copies of the views: one model whose verdict outputs have 30 ps more
# clock-to-output delay, and a LEF with one reserved M7 track obstructed.
# Each must fail for its own fault; the flat run of the good views serves
# both.
VIEWS_BAD_DIR := $(VIEWS_CHECK_DIR)/bad

views_check_fails: views $(VIEWS_CHECK_DIR)/func_ss_flat.txt tests/cases/views_bad.tcl
	@mkdir -p $(VIEWS_BAD_DIR)
	@VIEWS_DIR=$(VIEWS_DIR) BAD_VIEWS_DIR=$(VIEWS_BAD_DIR) tclsh tests/cases/views_bad.tcl > $(VIEWS_BAD_DIR)/views_bad.log 2>&1 || \
		{ cat $(VIEWS_BAD_DIR)/views_bad.log; exit 1; }
	@cp $(VIEWS_CHECK_DIR)/func_ss_flat.txt $(VIEWS_CHECK_DIR)/func_ss_flat_ports.txt $(VIEWS_BAD_DIR)/
	$(call views_session,func,slow,view,$(VIEWS_BAD_DIR),$(VIEWS_BAD_DIR))
	@if $(call views_compare,$(VIEWS_BAD_DIR),func,ss,model,$(VIEWS_BAD_DIR)/timing.txt) > $(VIEWS_BAD_DIR)/compare.log 2>&1; then \
		echo "views_check passed a model with late verdict outputs"; exit 1; fi
	@grep -E '^func +ss +model +verdict_out +(setup|hold) .*FAIL' $(VIEWS_BAD_DIR)/timing.txt
	@if VIEWS_DIR=$(VIEWS_BAD_DIR) VIEWS_LEF_REPORT=$(VIEWS_BAD_DIR)/lef.txt \
		$(call ROUTER_SCRIPT,scripts/views_check_lef.tcl) > $(VIEWS_BAD_DIR)/lef.log 2>&1; then \
		echo "views_check passed a LEF with a reserved M7 track obstructed"; exit 1; fi
	@grep -F "$$(cat $(VIEWS_BAD_DIR)/expected.txt)" $(VIEWS_BAD_DIR)/lef.txt
	@echo "views_check fails on both bad views, as it must"

# Every layout stage and check, and a summary of their times and figures
layout: $(FLOW_DIR)/layout_summary.txt

ifneq ($(GRADE),1v5)
$(FLOW_DIR)/layout_summary.txt: $(FLOW_DIR)/final.gds $(FLOW_DIR)/clock_report.txt $(FLOW_DIR)/slvt_share.txt
	@{ echo "Wall time"; grep -h ': wall time' $(foreach stage,scan_stitch cts grt drt fill final clock_report slvt_share,$(FLOW_DIR)/$(stage).log); \
	  echo; echo "Scan chains"; grep -h '^scan_stitch: chain' $(FLOW_DIR)/scan_stitch.log; \
	  echo; echo "Global route"; grep -h '^Total \|GRT-9011' $(FLOW_DIR)/grt.log; \
	  echo; echo "Detailed route"; grep -h '^drt:' $(FLOW_DIR)/drt.log; \
	  echo; echo "Timing (ps)"; head -1 $(FLOW_DIR)/final.timing.txt; \
	  for stage in cts grt final; do tail -n +2 $(FLOW_DIR)/$$stage.timing.txt; done; \
	  echo; echo "Clocks"; cat $(FLOW_DIR)/clock_report.txt; \
	  echo; echo "Threshold flavours"; cat $(FLOW_DIR)/slvt_share.txt; \
	  echo; echo "Outline"; grep -h '^final: die\|^final: cells' $(FLOW_DIR)/final.log; } > $@
	@cat $@
else
$(FLOW_DIR)/layout_summary.txt: $(FLOW_DIR)/final.gds $(FLOW_DIR)/chains.txt $(FLOW_DIR)/clock_report.txt $(FLOW_DIR)/slvt_share.txt
	@{ echo "Wall time"; grep -h ': wall time' $(foreach stage,spare_eco final clock_report slvt_share,$(FLOW_DIR)/$(stage).log); \
	  echo; echo "Spare-cell fix"; cat $(FLOW_DIR)/spare_eco_summary.txt; \
	  echo; echo "Timing (ps)"; cat $(FLOW_DIR)/final.timing.txt; \
	  echo; echo "Clocks"; cat $(FLOW_DIR)/clock_report.txt; \
	  echo; echo "Threshold flavours"; cat $(FLOW_DIR)/slvt_share.txt; \
	  echo; echo "Outline"; grep -h '^final: die\|^final: cells' $(FLOW_DIR)/final.log; } > $@
	@cat $@
endif

# Release 1.1, a functional ECO on the routed 1.0 database. The patch in
# eco/ applies to a copy of the frozen RTL, model and testbench, the copy
# is synthesized, and the ECO stage brings the changed registers' cones
# into the 1.0 database. Fill and the final stage then run as in the flow.
# The ECO's stages hash the release's settings, whatever the grade, so that
# a grade's run finds release 1.1 up to date
RELEASE_SETTINGS := flow/settings.tcl flow/common.tcl
ECO_SOURCES := $(RTL) $(sort $(wildcard model/*.sv tb/*.sv))

.PHONY: eco_src eco_synth eco_cones eco

# $(call eco_timed,name,command): a stage of the ECO, logged in its folder
eco_timed = @echo "$(1)"; mkdir -p $(ECO_DIR); export GRADE=; start=$$(date +%s); $(2) > $(ECO_DIR)/$(1).log 2>&1; status=$$?; \
	echo "$(1): wall time $$(($$(date +%s) - start)) s" >> $(ECO_DIR)/$(1).log; \
	if [ $$status -ne 0 ]; then tail -40 $(ECO_DIR)/$(1).log; exit 1; fi

eco_src: $(ECO_SRC)/patched

$(ECO_DIR)/src.hash: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(call input_hash)

# The patch must apply exactly, with no offset or fuzz
$(ECO_SRC)/patched: $(ECO_DIR)/src.hash
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@patch -p1 -d $(ECO_SRC) --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 || \
		{ cat $(ECO_DIR)/patch.log; exit 1; }
	@if grep -q 'offset\|fuzz\|FAILED' $(ECO_DIR)/patch.log; then cat $(ECO_DIR)/patch.log; \
		echo "eco_src: $(ECO_PATCH) does not apply exactly"; exit 1; fi
	@cat $(ECO_DIR)/patch.log
	@touch $@

# The speed grade synthesizes the patched copy
$(ECO_RTL): $(ECO_SRC)/patched ;

eco_synth: $(ECO_DIR)/synth/synth.v

# Synthesis and equivalence hash the patched RTL alone, so that a change of
# the benches or the model rebuilds no layout.
$(ECO_DIR)/synth.hash: $(ECO_RTL) $(CONSTRAINTS) $(MACRO_LIBS) $(MACRO_LEFS) tools/synth.tcl $(RELEASE_SETTINGS) FORCE
	$(call input_hash,rtl)

$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/synth.hash
	$(call eco_timed,eco_synth,mkdir -p $(ECO_DIR)/synth && FLOW_DIR=$(ECO_DIR)/synth RTL_FILES='$(ECO_RTL)' $(SYNTHESIZE))
	@cat $(ECO_DIR)/synth/cells_by_unit.txt

# Cones of the changed registers, from the patched netlist against the
# frozen one
ECO_LIBS := $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))) $(MACRO_LIBS)

eco_cones: $(ECO_DIR)/eco_cones.tcl

$(ECO_DIR)/eco_cones.tcl: $(ECO_DIR)/synth/synth.v $(RELEASE_DIR)/synth.v eco/registers.txt scripts/eco_cones.py
	python3 scripts/eco_cones.py $(ECO_DIR)/synth/synth.v $(RELEASE_DIR)/synth.v eco/registers.txt $@ $(ECO_LIBS)

# The ECO stage on the 1.0 database, then fill and the final stage
eco: $(ECO_DIR)/final.gds

$(ECO_DIR)/eco.hash: $(RELEASE_DIR)/final.odb $(ECO_DIR)/eco_cones.tcl flow/eco.tcl $(RELEASE_SETTINGS) flow/scenes.tcl $(CONSTRAINTS) FORCE
	$(call input_hash)

$(ECO_DIR)/routed.odb: $(ECO_DIR)/eco.hash
	$(call eco_timed,eco,ECO_START=$(RELEASE_DIR)/final.odb ECO_CONES=$(ECO_DIR)/eco_cones.tcl \
		ECO_CHAINS=$(RELEASE_DIR)/chains.txt FLOW_DIR=$(ECO_DIR) $(call ROUTER_STAGE,eco,$(CHECKS_eco)))
	@grep '^eco:' $(ECO_DIR)/eco.log | grep -v 'chain'

$(ECO_DIR)/fill.hash: $(ECO_DIR)/routed.odb flow/fill.tcl $(RELEASE_SETTINGS) FORCE
	$(call input_hash)

$(ECO_DIR)/filled.odb: $(ECO_DIR)/fill.hash
	$(call eco_timed,fill,FLOW_DIR=$(ECO_DIR) $(call ROUTER_STAGE,fill,$(CHECKS_fill)))

$(ECO_DIR)/final.hash: $(ECO_DIR)/filled.odb flow/final.tcl scripts/stream_gds.py $(RELEASE_SETTINGS) flow/scenes.tcl $(CONSTRAINTS) FORCE
	$(call input_hash)

$(ECO_DIR)/final.odb $(ECO_DIR)/final.gds &: $(ECO_DIR)/final.hash
	$(call eco_timed,final,FLOW_DIR=$(ECO_DIR) $(call ROUTER_STAGE,final,$(CHECKS_final)))
	@grep '^final:\|^stream_gds:' $(ECO_DIR)/final.log
	@cat $(ECO_DIR)/final.timing.txt

# The final stage writes these with the database
$(ECO_DIR)/final.v $(ECO_DIR)/final.def $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb
$(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb

# The [frozen] table of the ECO's sign-off names the cells that the ECO
# removed. It is committed, and the target fails when it is out of date.
.PHONY: eco_frozen eco_checks eco_sim_checks

eco_frozen: $(ECO_DIR)/final.odb scripts/eco_frozen.py
	@python3 scripts/eco_frozen.py $(ECO_DIR)/eco_removed.txt $(ECO_DIR)/$(TOP)_eco.frozen.toml
	@cmp -s $(ECO_DIR)/$(TOP)_eco.frozen.toml signoff/$(TOP)_eco.frozen.toml || \
		{ echo "signoff/$(TOP)_eco.frozen.toml differs from the ECO's; copy $(ECO_DIR)/$(TOP)_eco.frozen.toml"; exit 1; }

# Own checks of the release 1.1 layout, as for release 1.0: skew and
# insertion, SLVT share, worst paths, clock arrival, the pin table, and the
# controller, four-state and scan shift simulations on the patched sources
ECO_CHECK = FLOW_DIR=$(ECO_DIR) CHECK_DB=$(ECO_DIR)/final.odb

$(ECO_DIR)/clock_report.txt: $(ECO_DIR)/final.odb scripts/clock_report.tcl $(LAYOUT_SETTINGS) $(CONSTRAINTS)
	$(call eco_timed,clock_report,$(ECO_CHECK) CHECK_REPORT=$@ $(call ROUTER_CHECK,scripts/clock_report.tcl))
	@cat $@

$(ECO_DIR)/slvt_share.txt: $(ECO_DIR)/final.odb scripts/slvt_share.tcl $(FLOW_SETTINGS)
	$(call eco_timed,slvt_share,$(ECO_CHECK) CHECK_REPORT=$@ $(call ROUTER_CHECK,scripts/slvt_share.tcl))
	@cat $@

eco_sim_checks: $(ECO_DIR)/final.v $(ECO_SRC)/patched
	$(MAKE) --no-print-directory sim_checks sim_checks_fail SIM_RTL='$(ECO_RTL)' SIM_TB=$(ECO_SRC)/tb \
		SIM_DIR=$(ECO_DIR)/sim SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_CHAIN_LIST=$(ECO_DIR)/chains.txt \
		OCC_BENCH_PLUSARGS=$(OCC_STATIC)

eco_checks: eco_equivalence eco_frozen $(ECO_DIR)/clock_report.txt $(ECO_DIR)/slvt_share.txt eco_sim_checks
	$(MAKE) --no-print-directory worst_paths PATHS_DIR=$(ECO_DIR)
	$(MAKE) --no-print-directory pin_table PIN_DEF=$(ECO_DIR)/final.def
	$(MAKE) --no-print-directory clock_arrival ARRIVAL_DB=$(ECO_DIR)/final.odb ARRIVAL_DIR=$(ECO_DIR)
	$(MAKE) --no-print-directory power_sources SOURCES_DEF=$(ECO_DIR)/final.def

# Equivalence of the ECO's final netlist with the patched RTL, scan outputs
# left out as for the frozen layout
.PHONY: eco_equivalence

eco_equivalence: $(ECO_DIR)/eq_final.ok

$(ECO_DIR)/eq_final.hash: $(ECO_DIR)/final.odb $(ECO_RTL) $(MACRO_LIBS) FORCE
	$(call input_hash,$(EQ_WALL_S))

$(ECO_DIR)/eq_final.ok: $(ECO_DIR)/eq_final.hash
	@echo "equivalence of the ECO's final netlist"
	$(call EQUIVALENCE,eco_final,$(ECO_DIR)/final.v,scan_out,$(ECO_RTL),$(ECO_DIR)/synth/synth_stages)
	@touch $@

# Equivalence of the synthesized and the placed netlist with the RTL
equivalence: $(FLOW_DIR)/eq_synth.ok $(FLOW_DIR)/eq_placed.ok

$(FLOW_DIR)/eq_synth.hash: $(FLOW_DIR)/synth.v $(FLOW_RTL) $(MACRO_LIBS) FORCE
	$(call input_hash,$(EQ_WALL_S))

$(FLOW_DIR)/eq_synth.ok: $(FLOW_DIR)/eq_synth.hash
	@echo "equivalence of the synthesized netlist"
	$(call EQUIVALENCE,synth,$(FLOW_DIR)/synth.v)
	@touch $@

$(FLOW_DIR)/eq_placed.hash: $(FLOW_DIR)/placed.odb $(FLOW_DIR)/synth.v $(FLOW_RTL) $(MACRO_LIBS) FORCE
	$(call input_hash,$(EQ_WALL_S))

$(FLOW_DIR)/eq_placed.ok: $(FLOW_DIR)/eq_placed.hash
	@echo "equivalence of the placed netlist"
	$(call EQUIVALENCE,placed,$(FLOW_DIR)/placed.v)
	@touch $@

# Equivalence of the final netlist. Its scan chains are stitched, so with
# shift off the scan outputs still differ from the RTL, which ties most of
# them low, and they are left out; the scan shift simulation covers them.
# Release 1.5's netlist is release 1.4's with a fix that no synthesis made,
# so no synthesis stages guide a proof of the whole netlist. It is proved
# in parts instead (release15_fix_equivalence). The patched RTL is still
# synthesized and proved against its netlist, which sign-off reads for its
# size and equivalence checks.
ifneq ($(GRADE),1v5)
equivalence_final: $(FLOW_DIR)/eq_final.ok
else
equivalence_final: release15_fix_equivalence release15_netlist_compare $(FLOW_DIR)/eq_synth.ok
	@$(MAKE) --no-print-directory GRADE=1v4 equivalence_final
endif

$(FLOW_DIR)/eq_final.hash: $(FLOW_DIR)/final.odb $(FLOW_RTL) $(MACRO_LIBS) FORCE
	$(call input_hash,$(EQ_WALL_S))

$(FLOW_DIR)/eq_final.ok: $(FLOW_DIR)/eq_final.hash
	@echo "equivalence of the final netlist"
	$(call EQUIVALENCE,final,$(FLOW_DIR)/final.v,scan_out)
	@touch $@

# Sign-off's early checks on the placed layout
early: $(FLOW_DIR)/stitched.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/stitched.def

# Floorplan and scan targets on the placed design, and the same check seen
# to fail on a copy with one bank turned to face away from its channel
check_floorplan: $(FLOW_DIR)/stitched.odb
	$(call logged,check_floorplan,CHECK_DB=$(FLOW_DIR)/stitched.odb $(call ROUTER_SCRIPT,scripts/check_floorplan.tcl))
	@grep '^check_floorplan' $(FLOW_DIR)/check_floorplan.log

check_floorplan_fails: $(FLOW_DIR)/placed.odb
	$(call logged,rotated_macro,$(call ROUTER_SCRIPT,tests/cases/rotated_macro.tcl))
	@if CHECK_DB=$(FLOW_DIR)/rotated.odb $(call ROUTER_SCRIPT,scripts/check_floorplan.tcl) \
		> $(FLOW_DIR)/check_floorplan_fails.log 2>&1; then \
		echo "check_floorplan passed a rotated bank"; exit 1; fi
	@grep 'faces' $(FLOW_DIR)/check_floorplan_fails.log
	@grep 'fixed outline' $(FLOW_DIR)/check_floorplan_fails.log
	@grep 'of the reserved M7 track' $(FLOW_DIR)/check_floorplan_fails.log

# Reset edges of release 1.6: the request crossing's write ready and the
# core's memory-in-reset flag change only at clk_core edges, so a memory
# reset that falls between edges never reaches the core's slot state
# halfway. A probe bound into the block checks it during the bench runs that
# assert resets at any phase. Sign-off's crossing search stops at the reset
# synchronizers, and its bench may not look inside the block. The check must
# fail on release 1.5's RTL, whose memory reset reaches both between edges.
RESET_PROBE_RUNS := reset_any_phase reset_mem_alone reset_min_crossing
RESET_PROBE_DIR := $(V16_SRC)/sim
RESET_PROBE_BENCH = $(V16_SRC)/model/kqm_model.sv $(V16_SRC)/tb/kqm_tb.sv $(V16_SRC)/tb/reset_edge_probe.sv

.PHONY: reset_edge_probe

reset_edge_probe: $(V16_SRC)/patched $(V15_SRC)/patched
	$(call kqm_bench_run,$(RESET_PROBE_DIR)/probe_reset_any_phase.log,$(V16_RTL),$(RESET_PROBE_BENCH),+test=reset_any_phase +seed=17)
	$(call kqm_bench_run,$(RESET_PROBE_DIR)/probe_reset_mem_alone.log,$(V16_RTL),$(RESET_PROBE_BENCH),+test=reset_mem_alone +seed=4)
	$(call kqm_bench_run,$(RESET_PROBE_DIR)/probe_reset_min_crossing.log,$(V16_RTL),$(RESET_PROBE_BENCH),+test=reset_min_crossing +seed=6)
	@for run in $(RESET_PROBE_RUNS); do \
		log=$(RESET_PROBE_DIR)/probe_$$run.log; \
		grep -q '^PROBE PASS' $$log && grep -q '^BENCH PASS$$' $$log || \
			{ grep -E '^(PROBE|BENCH)' $$log | head -5; echo "reset_edge_probe: $$run fails"; exit 1; }; \
		echo "reset_edge_probe: $$run, $$(grep '^PROBE PASS' $$log)"; done
	$(call kqm_bench_run,$(RESET_PROBE_DIR)/probe_release15.log,$(V15_RTL),$(RESET_PROBE_BENCH),+test=reset_any_phase +seed=17)
	@grep -q '^PROBE FAIL' $(RESET_PROBE_DIR)/probe_release15.log || \
		{ echo "reset_edge_probe passed release 1.5's RTL"; exit 1; }
	@echo "reset_edge_probe fails on release 1.5's RTL as it must: $$(grep '^PROBE FAIL' $(RESET_PROBE_DIR)/probe_release15.log)"

# Proofs that surviving mutants change no output. Each proof also runs
# on a neighbouring change that must fail, and the dequeue queue's fifth
# entry is shown reachable under a sweep. About seven minutes, outside CI.
FORMAL_DIR := $(BUILD)/formal
MUTANT_COPY := python3 scripts/mutant_copy.py

# $(call formal_task,sby file,task,pass or fail)
define formal_task
	@mkdir -p $(FORMAL_DIR)
	@echo "$(1) $(2), must $(3)"
	@sby -f -d $(FORMAL_DIR)/$(1)_$(2) tests/formal/$(1).sby $(2) > $(FORMAL_DIR)/$(1)_$(2).log 2>&1; \
	status=$$?; tail -n 1 $(FORMAL_DIR)/$(1)_$(2).log; \
	if [ "$(3)" = pass ]; then test $$status -eq 0; else test $$status -eq 2; fi
endef

# The arrival pipe beside a changed copy, as one miter proved from a start of
# zeros by ABC's sequential equivalence, which merges the two copies'
# multipliers. PDR and k-induction on the same pair had not finished after
# 15 minutes.
ENQ_MITER_SOURCES := rtl/kqm_pkg.sv rtl/qs_queue.sv rtl/qs_rmw.sv rtl/qs_ts_clamp.sv rtl/qs_update.sv rtl/enq_pipe.sv

# $(call enq_miter_task,name,changed copy,pass or fail)
define enq_miter_task
	@echo "$(1), must $(3)"
	@yosys -p "read_slang $(ENQ_MITER_SOURCES) $(2) --top enq_pipe --top enq_pipe_changed; \
		proc; chformal -remove; miter -equiv -flatten enq_pipe enq_pipe_changed miter; hierarchy -top miter; flatten; \
		async2sync; opt; techmap; opt -fast; dffunmap; setundef -zero -init; aigmap; opt_clean; \
		write_aiger -zinit $(FORMAL_DIR)/$(1).aig" > $(FORMAL_DIR)/$(1).log 2>&1 || \
		{ tail -20 $(FORMAL_DIR)/$(1).log; exit 1; }
	@yosys-abc -c "read $(FORMAL_DIR)/$(1).aig; dprove" > $(FORMAL_DIR)/$(1)_abc.log 2>&1; \
	result=$$(grep -E 'Networks are (not )?equivalent' $(FORMAL_DIR)/$(1)_abc.log); echo "$$result"; \
	if [ "$(3)" = pass ]; then echo "$$result" | grep -q 'are equivalent'; else echo "$$result" | grep -q 'are not equivalent'; fi
endef

mutant_proofs:
	@mkdir -p $(FORMAL_DIR)/src
	$(MUTANT_COPY) rtl/qs_arbiter.sv 81 '~held_by_arr;' "~held_by_arr & 5'b01111;" \
		qs_arbiter_changed $(FORMAL_DIR)/src/qs_arbiter_eligible4.sv
	$(MUTANT_COPY) rtl/qs_arbiter.sv 81 '~held_by_arr;' "~held_by_arr & 5'b10111;" \
		qs_arbiter_changed $(FORMAL_DIR)/src/qs_arbiter_eligible3.sv
	$(MUTANT_COPY) rtl/ee_token_buckets.sv 32 'level > cap' "((p == 7) ? (level | 34'h80) : level) > cap" \
		ee_token_buckets_changed $(FORMAL_DIR)/src/ee_token_buckets_level7.sv
	$(MUTANT_COPY) rtl/ee_token_buckets.sv 32 'level > cap' "((p == 7) ? (level | 34'h100) : level) > cap" \
		ee_token_buckets_changed $(FORMAL_DIR)/src/ee_token_buckets_level8.sv
	$(call formal_task,dequeue_queue,survivor,pass)
	$(call formal_task,dequeue_queue,neighbour,fail)
	$(call formal_task,dequeue_queue,fifth,pass)
	$(MUTANT_COPY) rtl/qs_arbiter.sv 192 "older_ext[i + int'(grant_arr)][j + int'(deq_moves[j])]" \
		"(((i == 0) && (j == 4)) ? 1'b0 : older_ext[i + int'(grant_arr)][j + int'(deq_moves[j])])" \
		qs_arbiter_changed $(FORMAL_DIR)/src/qs_arbiter_order_fifth.sv
	$(MUTANT_COPY) rtl/qs_arbiter.sv 192 "older_ext[i + int'(grant_arr)][j + int'(deq_moves[j])]" \
		"(((i == 0) && (j == 1)) ? 1'b0 : older_ext[i + int'(grant_arr)][j + int'(deq_moves[j])])" \
		qs_arbiter_changed $(FORMAL_DIR)/src/qs_arbiter_order_second.sv
	$(call formal_task,dequeue_queue,order_survivor,pass)
	$(call formal_task,dequeue_queue,order_neighbour,fail)
	$(MUTANT_COPY) rtl/es_wheel_bank.sv 300 'if (first_valid_q) begin' 'second_first_hit_q <= first_hit_q; if (first_valid_q) begin' \
		es_wheel_bank_changed $(FORMAL_DIR)/src/es_wheel_bank_second_hit_open.sv
	$(MUTANT_COPY) rtl/es_wheel_bank.sv 303 'second_first_hit_q <= first_hit_q;' "second_first_hit_q <= 1'b0;" \
		es_wheel_bank_changed $(FORMAL_DIR)/src/es_wheel_bank_second_hit_lost.sv
	$(MUTANT_COPY) rtl/select_lane.sv 183 "search_valid_q <= 1'b0;" 'search_valid_q <= !search_valid_q && idle && select_on && any_found;' \
		select_lane_changed $(FORMAL_DIR)/src/select_lane_search_kept.sv
	$(MUTANT_COPY) rtl/select_lane.sv 188 "inflight_q <= 1'b0;" 'inflight_q <= !arrive && (grant_take || inflight_q);' \
		select_lane_changed $(FORMAL_DIR)/src/select_lane_inflight_kept.sv
	$(MUTANT_COPY) rtl/cdc_bus.sv 62 'sync_bit u_req_sync (' 'sync_bit_changed u_req_sync (' \
		cdc_bus_changed $(FORMAL_DIR)/src/cdc_bus_changed.sv
	$(MUTANT_COPY) rtl/sync_bit.sv 16 'if (!rst_n) begin' "if (1'b0) begin" \
		sync_bit_changed $(FORMAL_DIR)/src/sync_bit_reset_lost.sv
	$(MUTANT_COPY) rtl/sync_bit.sv 17 '{STAGES{RESET_VALUE}}' "{STAGES{1'b1}}" \
		sync_bit_changed $(FORMAL_DIR)/src/sync_bit_reset_ones.sv
	$(call formal_task,token_buckets,survivor,pass)
	$(call formal_task,token_buckets,neighbour,fail)
	$(call formal_task,wheel_bank,survivor,pass)
	$(call formal_task,wheel_bank,neighbour,fail)
	$(MUTANT_COPY) rtl/es_wheel_bank.sv 284 "first_valid_q <= 1'b0;" 'first_valid_q <= port_rd_en;' \
		es_wheel_bank_changed $(FORMAL_DIR)/src/es_wheel_bank_read_reset_lost.sv
	$(MUTANT_COPY) rtl/es_wheel_bank.sv 284 "first_valid_q <= 1'b0;" "first_valid_q <= 1'b1;" \
		es_wheel_bank_changed $(FORMAL_DIR)/src/es_wheel_bank_read_reset_ones.sv
	$(call formal_task,wheel_bank,reset_survivor,pass)
	$(call formal_task,wheel_bank,reset_neighbour,fail)
	$(call formal_task,select_lane,survivor,pass)
	$(call formal_task,select_lane,neighbour,fail)
	$(call formal_task,core_config,survivor,pass)
	$(call formal_task,core_config,neighbour,fail)
	$(MUTANT_COPY) rtl/qs_arbiter.sv 130 '(mnt_bank == arr_bank) ||' "1'b0 ||" \
		qs_arbiter $(FORMAL_DIR)/src/qs_arbiter_meets_arr.sv
	$(MUTANT_COPY) rtl/es_update_queue.sv 53 'push_clear_valid && !(cancel_valid && (cancel_index == push_index))' "1'b1" \
		es_update_queue_changed $(FORMAL_DIR)/src/es_update_queue_clear_kept.sv
	$(MUTANT_COPY) rtl/es_update_queue.sv 83 ' && !(cancel_valid && (cancel_index == index_q[read_ptr_q]))' '' \
		es_update_queue_changed $(FORMAL_DIR)/src/es_update_queue_entry_clear_kept.sv
	$(call formal_task,qstate_sets,proof,pass)
	$(call formal_task,qstate_sets,neighbour,fail)
	$(call formal_task,update_queue,survivor,pass)
	$(call formal_task,update_queue,neighbour,fail)
	$(MUTANT_COPY) rtl/es_wheel_bank.sv 295 'first_lane_q <= lane_index;' 'first_lane_q <= merge_read_go ? first_lane_q : lane_index;' \
		es_wheel_bank $(FORMAL_DIR)/src/es_wheel_bank_lane_held.sv
	$(call formal_task,merge_lane,proof,pass)
	$(call formal_task,merge_lane,neighbour,fail)
	$(MUTANT_COPY) rtl/enq_pipe.sv 346 "{{(PART_W - 8){1'b0}}, s5_rate[7:0]};" "{{(PART_W - 8){1'b0}}, s5_rate[7:0]} & ~PART_W'(64);" \
		enq_pipe_changed $(FORMAL_DIR)/src/enq_pipe_low_bit6.sv
	$(MUTANT_COPY) rtl/enq_pipe.sv 346 "{{(PART_W - 8){1'b0}}, s5_rate[7:0]};" "{{(PART_W - 8){1'b0}}, s5_rate[7:0]} & ~PART_W'(256);" \
		enq_pipe_changed $(FORMAL_DIR)/src/enq_pipe_low_bit8.sv
	$(call enq_miter_task,enq_pipe_low_bit6,$(FORMAL_DIR)/src/enq_pipe_low_bit6.sv,pass)
	$(call enq_miter_task,enq_pipe_low_bit8,$(FORMAL_DIR)/src/enq_pipe_low_bit8.sv,fail)

# What CI runs on every landing. Release 1.4 runs release 1.3's sources and
# bench at the same period, so its bench run would repeat that of 1.3 at
# 900 MHz and is left out.
bench_signoff: eco_src occ_src v15_src v16_src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage
	$(foreach grade,$(filter-out 1v4,$(GRADES)),signoff run signoff/$(TOP)_$(grade).toml --only lock,design,bench &&) true
	$(foreach layout,$(OCC_LAYOUTS),signoff run signoff/$(TOP)_$(layout).toml --only lock,design,bench &&) true

# Feed points of the static drop check, from the final layout's M7 pins.
# The file is committed, and make signoff fails when it is out of date.
SOURCES_DEF ?= $(FLOW_DIR)/final.def

power_sources: $(SOURCES_DEF)
	python3 scripts/power_sources.py $(SOURCES_DEF) $(dir $(SOURCES_DEF))$(TOP).sources.toml
	cmp -s $(dir $(SOURCES_DEF))$(TOP).sources.toml signoff/$(TOP).sources.toml || \
		{ echo "signoff/$(TOP).sources.toml differs from the layout's; copy $(dir $(SOURCES_DEF))$(TOP).sources.toml"; exit 1; }

# The whole sign-off: release 1.0 rebuilt to GDS and the 1.1 ECO on it, the
# project's own checks on both layouts, the hand-off views of 1.1 and their
# check, and the sign-off command on each, then each layout from synthesis
# (the 1 GHz grade, releases 1.4 and 1.6) with its own
ECO_CONFIG := signoff/$(TOP)_eco.toml

signoff: layout equivalence_final power_sources clock_report slvt_share $(VIEW_SRAMS)
	@test -z "$(GRADE)" || { echo "signoff builds every release; a grade alone is make GRADE=$(GRADE) grade_signoff"; exit 1; }
	$(MAKE) --no-print-directory sim_checks sim_checks_fail SCAN_NETLIST=$(FLOW_DIR)/final.v OCC_BENCH_PLUSARGS=$(OCC_STATIC)
	$(MAKE) --no-print-directory worst_paths pin_table pin_table_fails clock_arrival mutant_proofs
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory eco eco_checks views
	signoff run $(ECO_CONFIG)
	$(MAKE) --no-print-directory views_check views_check_fails
	$(foreach grade,$(filter-out $(ECO_GRADES),$(GRADES)),$(MAKE) --no-print-directory GRADE=$(grade) grade_signoff &&) true

# ECOs that release 1.6 does not build on: release 1.3's two layouts and
# release 1.5's metal-only fix. Release 1.6 takes their patches as sources,
# but not their layouts, so they stay out of make signoff and run alone
# with make modes_signoff and make GRADE=1v5 grade_signoff.
ECO_GRADES := 1v5

# Layouts from synthesis on release 1.1's pins, each with its core period
# for the controller simulation, the sources of its simulations, the rule
# under which its controllers change mode, and checks of its own
GRADES := 1ghz 1v4 1v5 1v6
GRADE_PERIOD_NS_1ghz := 1.0
GRADE_SRC_1ghz := $(ECO_SRC)
GRADE_OCC_RULE_1ghz = $(OCC_STATIC)
GRADE_PERIOD_NS_1v4 := 1.111
GRADE_SRC_1v4 := $(OCC_SRC)
GRADE_OCC_RULE_1v4 = $(OCC_APB_HELD)
GRADE_CHECKS_1v4 := release14_checks
GRADE_PERIOD_NS_1v5 := 1.111
GRADE_SRC_1v5 := $(V15_SRC)
GRADE_OCC_RULE_1v5 :=
GRADE_CHECKS_1v5 := release15_checks
GRADE_PERIOD_NS_1v6 := 1.111
GRADE_SRC_1v6 := $(V16_SRC)
GRADE_OCC_RULE_1v6 :=
GRADE_CHECKS_1v6 := release16_checks

# A grade's whole sign-off, on release 1.1's final layout for its pins: its
# layout from synthesis to GDS, its own checks, its sign-off run, and its
# hand-off views with their check and the comparison of its abstract with
# release 1.1's
.PHONY: grade_signoff grade_checks grade_early lef_compare lef_compare_fails path_classes

grade_signoff: grade_checks
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory views views_check views_check_fails lef_compare lef_compare_fails

# A grade's layout and its own checks, without the sign-off run and views
grade_checks: layout equivalence_final power_sources pin_table $(VIEW_SRAMS)
	@test -n "$(GRADE)" || { echo "grade_checks needs GRADE, one of $(GRADES)"; exit 1; }
	$(MAKE) --no-print-directory sim_checks sim_checks_fail SIM_RTL='$(FLOW_RTL)' SIM_TB=$(GRADE_SRC_$(GRADE))/tb \
		SIM_DIR=$(FLOW_DIR)/sim SCAN_NETLIST=$(FLOW_DIR)/final.v SCAN_CHAIN_LIST=$(FLOW_DIR)/chains.txt \
		OCC_CORE_PERIOD_NS=$(GRADE_PERIOD_NS_$(GRADE)) OCC_BENCH_PLUSARGS=$(GRADE_OCC_RULE_$(GRADE))
	$(MAKE) --no-print-directory worst_paths clock_arrival path_classes $(GRADE_CHECKS_$(GRADE))

# The grade's abstract against release 1.1's: outline, pins, pin order,
# directions and shapes. Also seen to fail on a copy with enq_valid moved
# one M6 track north.
RELEASE_LEF := $(BUILD)/views/$(TOP).lef

lef_compare: $(VIEWS_DIR)/$(TOP).lef
	@$(MAKE) --no-print-directory GRADE= VIEW_SOURCE=$(ECO_DIR) VIEWS_DIR=$(BUILD)/views $(RELEASE_LEF)
	python3 scripts/lef_compare.py $(RELEASE_LEF) $(VIEWS_DIR)/$(TOP).lef

lef_compare_fails: $(VIEWS_DIR)/$(TOP).lef
	@awk '/^  PIN enq_valid$$/ {pin = 1} pin && $$1 == "RECT" {$$3 = sprintf("%.3f", $$3 + 0.064); $$5 = sprintf("%.3f", $$5 + 0.064); $$0 = "        " $$0; pin = 0} {print}' \
		$(VIEWS_DIR)/$(TOP).lef > $(VIEWS_DIR)/pin_moved.lef
	@if python3 scripts/lef_compare.py $(RELEASE_LEF) $(VIEWS_DIR)/pin_moved.lef > $(VIEWS_DIR)/lef_compare_fails.log 2>&1; then \
		echo "lef_compare passed a moved pin"; exit 1; fi
	@grep 'pin enq_valid: shapes' $(VIEWS_DIR)/lef_compare_fails.log

# Endpoints under a slack threshold on the final layout, by path class,
# setup at the slow corner and hold at the fast one
CLASS_SLACK_slow := 30
CLASS_SLACK_fast := 20

path_classes: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef scripts/path_classes.tcl
	@for corner in slow fast; do echo "path_classes $$corner"; \
		CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SPEF=$(FLOW_DIR)/final.spef CHECK_CORNER=$$corner \
		CHECK_SLACK=$$([ $$corner = slow ] && echo $(CLASS_SLACK_slow) || echo $(CLASS_SLACK_fast)) \
		CHECK_REPORT=$(FLOW_DIR)/path_classes_$$corner.txt STAGE_CHECKS='$(CHECKS_report_timing)' \
		STAGE_SCRIPT=scripts/path_classes.tcl $(call ROUTER_CHECK,tools/hooks/stage.tcl) \
		> $(FLOW_DIR)/path_classes_$$corner.log 2>&1 || { tail -20 $(FLOW_DIR)/path_classes_$$corner.log; exit 1; }; \
		cat $(FLOW_DIR)/path_classes_$$corner.txt; done

# Own simulations, each also run on a bad input that it must fail
# Release 1.5 has no stitched design of its own: its chains are release 1.4's
SIM_DB := $(FLOW_DIR)/$(if $(filter 1v5,$(GRADE)),final,stitched).odb

sim_checks: $(SIM_DB) occ-sim xprop-sim scan-sim

sim_checks_fail: $(SIM_DB)
	@for bad in occ-sim-bad xprop-sim-bad scan-sim-bad; do \
		if $(MAKE) --no-print-directory $$bad > /dev/null 2>&1; then \
			echo "$$bad passed a bad input"; exit 1; fi; \
		echo "$$bad fails as it must"; done

# Releases 1.0 to 1.2 change test_mode only with both PLL clocks stopped, and
# their controllers are checked under that rule. The controller bench without
# it is release 1.3's, on which their controllers are a bad input.
OCC_STATIC := '+static_mode +define+OCC_WITHOUT_RESET'

# Releases 1.3 and 1.4 keep the static APB clock mux, and their tester holds
# pclk and scan_clk low at each change. Without that rule the bench is
# release 1.5's, which their APB mux fails on R46's entry.
OCC_APB_HELD := +apb_held_low

ci: bench_signoff timing equivalence early check_floorplan check_floorplan_fails grade_early
	$(MAKE) --no-print-directory sim_checks sim_checks_fail OCC_BENCH_PLUSARGS=$(OCC_STATIC)
	$(MAKE) --no-print-directory occ_draws OCC_SEEDS_RUN='$(OCC_CI_SEEDS)'
	$(MAKE) --no-print-directory v15_draws V15_SEEDS_RUN='$(OCC_CI_SEEDS)' V15_BLOCK_SEEDS_RUN='$(V15_CI_BLOCK_SEEDS)'
	$(MAKE) --no-print-directory reset_edge_probe

# Each grade's early check, on its placed and stitched design: its
# synthesis, placement and timing in every mode, sign-off's early checks,
# and the floorplan and scan check. Release 1.4's flow runs inside release
# 1.6's, whose settings add only the constraints and the APB select's
# plain flops, so 1.4 is left out; release 1.5 has no flow of its own.
# CI builds no release 1.1 layout, so the pins come from release 1.0's
# stitched design, which has the same pins (release 1.1's sign-off holds
# them to 1.0's), and the grade's floorplan then equals that of its release.
grade_early: $(RELEASE_DIR)/stitched.odb
	$(foreach grade,$(filter-out 1v4 1v5,$(GRADES)),$(MAKE) --no-print-directory GRADE=$(grade) PIN_SOURCE=$(RELEASE_DIR)/stitched.def timing early check_floorplan &&) true

# README picture: the placed (later the routed) layout without supply wiring
PICTURE_SOURCE ?= $(FLOW_DIR)/placed.def
PICTURE_PNG ?= doc/layout$(if $(GRADE),_$(GRADE)).png

picture: $(PICTURE_SOURCE)
	mkdir -p $(FLOW_DIR)/picture
	awk '/^SPECIALNETS/{skip=1} !skip{print} /^END SPECIALNETS/{skip=0}' $(PICTURE_SOURCE) > $(FLOW_DIR)/picture/layout.def
	PICTURE_DEF=$(FLOW_DIR)/picture/layout.def PICTURE_PNG=$(FLOW_DIR)/picture/layout_full.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	convert $(FLOW_DIR)/picture/layout_full.png -resize 520x $(PICTURE_PNG)

# Release 1.5's fix in its region of the final layout: the spare groups
# that hold it, the clock cell and the fix's new nets
FIX_PICTURE_PNG ?= doc/layout_1v5_fix.png

fix_picture: $(FLOW_DIR)/final.def scripts/fix_picture.tcl
	mkdir -p $(FLOW_DIR)/picture
	{ cat scripts/fix_picture.tcl; echo exit; } > $(FLOW_DIR)/picture/fix_picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/picture/fix_full.png PICTURE_NETS='apb_*' \
		PICTURE_CELLS="$$(awk '$$1 ~ /^(spare_g|u_pclk_mux)/ {print $$1}' $(V15_SPARES) | sort -u | tr '\n' ' ')" \
		PICTURE_AREA="60 0 90 32" QT_QPA_PLATFORM=offscreen openroad -gui -no_init $(FLOW_DIR)/picture/fix_picture.tcl \
		> $(FLOW_DIR)/picture/fix_picture.log 2>&1
	convert $(FLOW_DIR)/picture/fix_full.png -resize 520x $(FIX_PICTURE_PNG)

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(FLOW_DIR)

# Release 1.3: both controllers change mode with their PLL clocks running.
# Its patch applies after release 1.1's to a copy of the frozen sources, and
# the ECO runs on two bases: release 1.1's layout (occ, 900 MHz) and release
# 1.2's (1ghz_occ, 1 GHz). Each layout has settings of its own, as a grade
# has (flow/grade_occ.tcl, flow/grade_1ghz_occ.tcl), with constraints that
# hold the controllers' selects in each mode.
OCC_LAYOUTS := occ 1ghz_occ

OCC_BASE_occ := $(ECO_DIR)
OCC_BASE_SYNTH_occ := $(ECO_DIR)/synth/synth.v
OCC_GRADE_occ := occ
OCC_PERIOD_occ := 1.111
OCC_BASE_LEF_occ := $(BUILD)/views/$(TOP).lef
OCC_BASE_SDC_occ := constraints

OCC_BASE_1ghz_occ := $(BUILD)/flow_1ghz
OCC_BASE_SYNTH_1ghz_occ := $(BUILD)/flow_1ghz/synth.v
OCC_GRADE_1ghz_occ := 1ghz_occ
OCC_PERIOD_1ghz_occ := 1.0
OCC_BASE_LEF_1ghz_occ := $(BUILD)/views_1ghz/$(TOP).lef
OCC_BASE_SDC_1ghz_occ := constraints/1ghz

# The controller simulation's draws, at each core period
OCC_DRAW_SEEDS := $(shell seq 1 50)
OCC_CI_SEEDS := 1 2 3 4 5
OCC_LAYOUT_SEEDS := $(shell seq 1 50)
OCC_PERIODS := 1.111 1.0

.PHONY: occ_src modes_signoff occ_draws

occ_src: $(OCC_SRC)/patched

$(OCC_SRC)/src.hash: $(ECO_PATCH) $(OCC_PATCH) $(ECO_SOURCES) FORCE
	@mkdir -p $(OCC_SRC)
	$(call input_hash)

$(OCC_SRC)/patched: $(OCC_SRC)/src.hash
	@rm -rf $(OCC_SRC)/rtl $(OCC_SRC)/model $(OCC_SRC)/tb
	@cp -r rtl model tb $(OCC_SRC)/
	@for patch in $(ECO_PATCH) $(OCC_PATCH); do \
		patch -p1 -d $(OCC_SRC) --fuzz=0 --no-backup-if-mismatch < $$patch > $(OCC_SRC)/patch.log 2>&1 || \
			{ cat $(OCC_SRC)/patch.log; exit 1; }; \
		if grep -q 'offset\|fuzz\|FAILED' $(OCC_SRC)/patch.log; then cat $(OCC_SRC)/patch.log; \
			echo "occ_src: $$patch does not apply exactly"; exit 1; fi; \
		cat $(OCC_SRC)/patch.log; done
	@touch $@

$(OCC_RTL): $(OCC_SRC)/patched ;

.PHONY: v15_src

v15_src: $(V15_SRC)/patched

$(V15_SRC)/src.hash: $(ECO_PATCH) $(OCC_PATCH) $(V15_PATCH) $(ECO_SOURCES) FORCE
	@mkdir -p $(V15_SRC)
	$(call input_hash)

$(V15_SRC)/patched: $(V15_SRC)/src.hash
	@rm -rf $(V15_SRC)/rtl $(V15_SRC)/model $(V15_SRC)/tb
	@cp -r rtl model tb $(V15_SRC)/
	@for patch in $(ECO_PATCH) $(OCC_PATCH) $(V15_PATCH); do \
		patch -p1 -d $(V15_SRC) --fuzz=0 --no-backup-if-mismatch < $$patch > $(V15_SRC)/patch.log 2>&1 || \
			{ cat $(V15_SRC)/patch.log; exit 1; }; \
		if grep -q 'offset\|fuzz\|FAILED' $(V15_SRC)/patch.log; then cat $(V15_SRC)/patch.log; \
			echo "v15_src: $$patch does not apply exactly"; exit 1; fi; \
		cat $(V15_SRC)/patch.log; done
	@touch $@

$(V15_RTL): $(V15_SRC)/patched ;

# Release 1.6's sources: release 1.5's patches, then its own
.PHONY: v16_src

v16_src: $(V16_SRC)/patched

$(V16_SRC)/src.hash: $(ECO_PATCH) $(OCC_PATCH) $(V15_PATCH) $(V16_PATCH) $(ECO_SOURCES) FORCE
	@mkdir -p $(V16_SRC)
	$(call input_hash)

$(V16_SRC)/patched: $(V16_SRC)/src.hash
	@rm -rf $(V16_SRC)/rtl $(V16_SRC)/model $(V16_SRC)/tb
	@cp -r rtl model tb $(V16_SRC)/
	@for patch in $(ECO_PATCH) $(OCC_PATCH) $(V15_PATCH) $(V16_PATCH); do \
		patch -p1 -d $(V16_SRC) --fuzz=0 --no-backup-if-mismatch < $$patch > $(V16_SRC)/patch.log 2>&1 || \
			{ cat $(V16_SRC)/patch.log; exit 1; }; \
		if grep -q 'offset\|fuzz\|FAILED' $(V16_SRC)/patch.log; then cat $(V16_SRC)/patch.log; \
			echo "v16_src: $$patch does not apply exactly"; exit 1; fi; \
		cat $(V16_SRC)/patch.log; done
	@touch $@

$(V16_RTL): $(V16_SRC)/patched ;

# Controller simulation of release 1.5's RTL at 900 MHz: the bench on the
# controllers and the APB select alone, and on the whole block for the APB
# access after each reset that follows a test session, each also from a
# power-up in test mode, then the bad inputs, which must fail, and the
# four-state simulation. Seed 48 shifted 20.4 ns after a capture before the
# fourth rule asked for 25 ns.
V15_PERIOD_NS := 1.111
V15_DRAW_SEEDS := $(shell seq 1 50)
V15_BLOCK_SEEDS := $(shell seq 1 10)
V15_CI_BLOCK_SEEDS := 1 2
V15_SEEDS_RUN ?= $(V15_DRAW_SEEDS)
V15_BLOCK_SEEDS_RUN ?= $(V15_BLOCK_SEEDS)
V15_SHORT_WAIT_SEED := 48
V15_SIM = SIM_RTL='$(V15_RTL)' SIM_TB=$(V15_SRC)/tb SIM_DIR=$(V15_SRC)/sim
OCC_POWER_UP_TEST := +power_up_test_mode

.PHONY: v15_draws

v15_draws: $(V15_SRC)/patched $(OCC_SRC)/patched
	$(MAKE) --no-print-directory occ-draw $(V15_SIM) OCC_SEEDS='$(V15_SEEDS_RUN)' OCC_CORE_PERIOD_NS=$(V15_PERIOD_NS)
	$(MAKE) --no-print-directory occ-draw $(V15_SIM) OCC_SEEDS='$(V15_SEEDS_RUN)' OCC_CORE_PERIOD_NS=$(V15_PERIOD_NS) \
		OCC_BENCH_PLUSARGS=$(OCC_POWER_UP_TEST)
	$(MAKE) --no-print-directory occ-block-draw $(V15_SIM) OCC_SEEDS='$(V15_BLOCK_SEEDS_RUN)' OCC_CORE_PERIOD_NS=$(V15_PERIOD_NS)
	$(MAKE) --no-print-directory occ-block-draw $(V15_SIM) OCC_SEEDS='$(V15_BLOCK_SEEDS_RUN)' OCC_CORE_PERIOD_NS=$(V15_PERIOD_NS) \
		OCC_BENCH_PLUSARGS=$(OCC_POWER_UP_TEST)
	$(MAKE) --no-print-directory occ-apb-bad-inputs $(V15_SIM) OCC_APB_STATIC_RTL_DIR=$(OCC_SRC)/rtl \
		OCC_APB_STATIC_SEEDS='$(V15_SEEDS_RUN)' OCC_APB_BAD_PERIOD=$(V15_PERIOD_NS)
	$(MAKE) --no-print-directory occ-shift-wait-bad $(V15_SIM) OCC_SHORT_WAIT_SEED=$(V15_SHORT_WAIT_SEED) \
		OCC_SHORT_WAIT_PERIOD=$(V15_PERIOD_NS)
	$(MAKE) --no-print-directory xprop-sim $(V15_SIM)
	@if $(MAKE) --no-print-directory xprop-sim-bad $(V15_SIM) > $(V15_SRC)/sim/xprop_bad.out 2>&1; then \
		echo "xprop-sim-bad passed a bad input"; exit 1; fi
	@echo "xprop-sim-bad fails as it must"

# Release 1.3's whole sign-off: the controller simulation of the patched RTL
# and each layout's sign-off
modes_signoff: occ_draws
	$(foreach layout,$(OCC_LAYOUTS),$(MAKE) --no-print-directory $(layout)_signoff &&) true

# Controller simulation of the patched RTL at both core periods, and its bad
# inputs, which must fail. Seed 271 shows the short low phase when the first
# shift edge after a capture comes too early.
OCC_SEEDS_RUN ?= $(OCC_DRAW_SEEDS)
OCC_SHORT_WAIT_SEED_1v3 := 271

occ_draws: $(OCC_SRC)/patched eco_src
	$(foreach period,$(OCC_PERIODS),$(MAKE) --no-print-directory occ-draw SIM_RTL='$(OCC_RTL)' SIM_TB=$(OCC_SRC)/tb \
		SIM_DIR=$(OCC_SRC)/sim OCC_SEEDS='$(OCC_SEEDS_RUN)' OCC_CORE_PERIOD_NS=$(period) OCC_BENCH_PLUSARGS=$(OCC_APB_HELD) &&) true
	$(MAKE) --no-print-directory occ-bad-inputs SIM_RTL='$(OCC_RTL)' SIM_TB=$(OCC_SRC)/tb SIM_DIR=$(OCC_SRC)/sim \
		OCC_OLD_RTL_DIR=$(ECO_SRC)/rtl OCC_BAD_PLUSARGS=$(OCC_APB_HELD)
	$(MAKE) --no-print-directory occ-shift-wait-bad SIM_RTL='$(OCC_RTL)' SIM_TB=$(OCC_SRC)/tb SIM_DIR=$(OCC_SRC)/sim \
		OCC_SHORT_WAIT_SEED=$(OCC_SHORT_WAIT_SEED_1v3) OCC_BAD_PLUSARGS=$(OCC_APB_HELD)
	$(MAKE) --no-print-directory xprop-sim SIM_RTL='$(OCC_RTL)' SIM_TB=$(OCC_SRC)/tb SIM_DIR=$(OCC_SRC)/sim
	@if $(MAKE) --no-print-directory xprop-sim-bad SIM_RTL='$(OCC_RTL)' SIM_TB=$(OCC_SRC)/tb SIM_DIR=$(OCC_SRC)/sim \
		> $(OCC_SRC)/sim/xprop_bad.out 2>&1; then echo "xprop-sim-bad passed a bad input"; exit 1; fi
	@echo "xprop-sim-bad fails as it must"

# $(call occ_timed,layout,name,command): a stage of a release 1.3 layout,
# logged in its folder, with its base's grade and constraints
occ_env = GRADE=$(OCC_GRADE_$(1)) FLOW_DIR=$(BUILD)/$(1)
occ_timed = @echo "$(1): $(2)"; mkdir -p $(BUILD)/$(1); start=$$(date +%s); \
	$(call occ_env,$(1)) $(3) > $(BUILD)/$(1)/$(2).log 2>&1; status=$$?; \
	echo "$(2): wall time $$(($$(date +%s) - start)) s" >> $(BUILD)/$(1)/$(2).log; \
	if [ $$status -ne 0 ]; then tail -40 $(BUILD)/$(1)/$(2).log; exit 1; fi

define occ_rules
OCC_DIR_$(1) := $(BUILD)/$(1)
OCC_SETTINGS_$(1) := $(RELEASE_SETTINGS) flow/grade_$(OCC_GRADE_$(1)).tcl $(wildcard constraints/$(1)/*.sdc)

$(BUILD)/$(1)/synth.hash: $(OCC_RTL) $(CONSTRAINTS) $(MACRO_LIBS) $(MACRO_LEFS) tools/synth.tcl \
		$$(OCC_SETTINGS_$(1)) FORCE
	$$(call input_hash,rtl)

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth.hash
	$$(call occ_timed,$(1),synth,mkdir -p $(BUILD)/$(1)/synth && FLOW_DIR=$(BUILD)/$(1)/synth RTL_FILES='$(OCC_RTL)' $(SYNTHESIZE))
	@cat $(BUILD)/$(1)/synth/cells_by_unit.txt

$(BUILD)/$(1)/eco_cones.tcl: $(BUILD)/$(1)/synth/synth.v $(OCC_BASE_SYNTH_$(1)) eco/modes_registers.txt eco/modes_pins.txt \
		scripts/eco_cones.py
	python3 scripts/eco_cones.py --pins eco/modes_pins.txt $(BUILD)/$(1)/synth/synth.v $(OCC_BASE_SYNTH_$(1)) \
		eco/modes_registers.txt $$@ $(ECO_LIBS)

$(BUILD)/$(1)/eco.hash: $(OCC_BASE_$(1))/final.odb $(BUILD)/$(1)/eco_cones.tcl flow/eco.tcl flow/scenes.tcl \
		$(CONSTRAINTS) $$(OCC_SETTINGS_$(1)) FORCE
	$$(call input_hash)

$(BUILD)/$(1)/routed.odb: $(BUILD)/$(1)/eco.hash
	$$(call occ_timed,$(1),eco,ECO_START=$(OCC_BASE_$(1))/final.odb ECO_CONES=$(BUILD)/$(1)/eco_cones.tcl \
		ECO_CHAINS=$(OCC_BASE_$(1))/chains.txt ECO_PREFIX=occ $$(call ROUTER_STAGE,eco,$(CHECKS_eco)))
	@grep '^eco:' $(BUILD)/$(1)/eco.log | grep -v 'chain'

$(BUILD)/$(1)/fill.hash: $(BUILD)/$(1)/routed.odb flow/fill.tcl $$(OCC_SETTINGS_$(1)) FORCE
	$$(call input_hash)

$(BUILD)/$(1)/filled.odb: $(BUILD)/$(1)/fill.hash
	$$(call occ_timed,$(1),fill,$$(call ROUTER_STAGE,fill,$(CHECKS_fill)))

$(BUILD)/$(1)/final.hash: $(BUILD)/$(1)/filled.odb flow/final.tcl scripts/stream_gds.py flow/scenes.tcl \
		$(CONSTRAINTS) $$(OCC_SETTINGS_$(1)) FORCE
	$$(call input_hash)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds &: $(BUILD)/$(1)/final.hash
	$$(call occ_timed,$(1),final,$$(call ROUTER_STAGE,final,$(CHECKS_final)))
	@grep '^final:\|^stream_gds:' $(BUILD)/$(1)/final.log
	@cat $(BUILD)/$(1)/final.timing.txt

$(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb

.PHONY: $(1)_layout $(1)_frozen $(1)_checks $(1)_equivalence $(1)_signoff

$(1)_layout: $(BUILD)/$(1)/final.gds

# The [frozen] table of the layout's sign-off, committed beside it
$(1)_frozen: $(BUILD)/$(1)/final.odb scripts/eco_frozen.py
	@python3 scripts/eco_frozen.py $(BUILD)/$(1)/eco_removed.txt $(BUILD)/$(1)/$(TOP)_$(1).frozen.toml \
		$(OCC_BASE_$(1))/final.def "the cells of the controllers' old select and sequencer cones, which drive nothing once the new cones are in"
	@cmp -s $(BUILD)/$(1)/$(TOP)_$(1).frozen.toml signoff/$(TOP)_$(1).frozen.toml || \
		{ echo "signoff/$(TOP)_$(1).frozen.toml differs from the ECO's; copy $(BUILD)/$(1)/$(TOP)_$(1).frozen.toml"; exit 1; }

# Equivalence of the final netlist with the patched RTL
$(1)_equivalence: $(BUILD)/$(1)/eq_final.ok

$(BUILD)/$(1)/eq_final.hash: $(BUILD)/$(1)/final.odb $(OCC_RTL) $(MACRO_LIBS) FORCE
	$$(call input_hash,$(EQ_WALL_S))

$(BUILD)/$(1)/eq_final.ok: $(BUILD)/$(1)/eq_final.hash
	@echo "$(1): equivalence of the final netlist"
	$$(call EQUIVALENCE,$(1)_final,$(BUILD)/$(1)/final.v,scan_out,$(OCC_RTL),$(BUILD)/$(1)/synth/synth_stages)
	@touch $$@

# Every cell outside the ECO against the base release's netlist, also seen
# to fail on a copy in which one kept gate changes its master
$(1)_netlist_compare: $(BUILD)/$(1)/final.v scripts/netlist_compare.py
	python3 scripts/netlist_compare.py $(OCC_BASE_$(1))/final.v $(BUILD)/$(1)/final.v $(BUILD)/$(1)/eco_cones.tcl \
		$(BUILD)/$(1)/eco_removed.txt $(BUILD)/$(1)/netlist_compare.txt
	@sed -E '0,/^ (AND2x2_ASAP7_75t_R) /s// OR2x2_ASAP7_75t_R /' $(BUILD)/$(1)/final.v > $(BUILD)/$(1)/final_changed.v
	@if python3 scripts/netlist_compare.py $(OCC_BASE_$(1))/final.v $(BUILD)/$(1)/final_changed.v $(BUILD)/$(1)/eco_cones.tcl \
		$(BUILD)/$(1)/eco_removed.txt $(BUILD)/$(1)/netlist_compare_bad.txt > $(BUILD)/$(1)/netlist_compare_bad.log 2>&1; then \
		echo "netlist_compare passed a netlist with a changed gate"; exit 1; fi
	@grep -m1 'master AND2x2_ASAP7_75t_R became OR2x2_ASAP7_75t_R' $(BUILD)/$(1)/netlist_compare_bad.log

# Clock selects against their clocks, timed with the base release's
# constraints at each corner, and seen to fail under a 1 ns margin
$(1)_select_timing: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef scripts/select_timing.tcl
	@for corner in slow fast; do \
		$(call occ_env,$(1)) SELECT_SDC_DIR=$(OCC_BASE_SDC_$(1)) CHECK_DB=$(BUILD)/$(1)/final.odb CHECK_SPEF=$(BUILD)/$(1)/final.spef \
		CHECK_CORNER=$$$$corner CHECK_REPORT=$(BUILD)/$(1)/select_timing_$$$$corner.txt \
		$(call ROUTER_CHECK,scripts/select_timing.tcl) > $(BUILD)/$(1)/select_timing_$$$$corner.log 2>&1 || \
		{ tail -20 $(BUILD)/$(1)/select_timing_$$$$corner.log; exit 1; }; \
		cat $(BUILD)/$(1)/select_timing_$$$$corner.txt; done
	@if $(call occ_env,$(1)) SELECT_SDC_DIR=$(OCC_BASE_SDC_$(1)) CHECK_DB=$(BUILD)/$(1)/final.odb CHECK_SPEF=$(BUILD)/$(1)/final.spef \
		CHECK_CORNER=slow CHECK_REPORT=$(BUILD)/$(1)/select_timing_tight.txt SELECT_MARGIN=1000 \
		$(call ROUTER_CHECK,scripts/select_timing.tcl) > $(BUILD)/$(1)/select_timing_fails.log 2>&1; then \
		echo "select_timing passed a margin of 1000 ps"; exit 1; fi
	@grep 'selects change within 1000' $(BUILD)/$(1)/select_timing_fails.log

# The project's own checks of the layout, each seen to fail once
$(1)_checks: $(1)_equivalence $(1)_frozen $(1)_netlist_compare $(1)_select_timing
	$(call occ_timed,$(1),clock_report,CHECK_DB=$(BUILD)/$(1)/final.odb CHECK_REPORT=$(BUILD)/$(1)/clock_report.txt \
		$(call ROUTER_CHECK,scripts/clock_report.tcl))
	@cat $(BUILD)/$(1)/clock_report.txt
	$(call occ_timed,$(1),slvt_share,CHECK_DB=$(BUILD)/$(1)/final.odb CHECK_REPORT=$(BUILD)/$(1)/slvt_share.txt \
		$(call ROUTER_CHECK,scripts/slvt_share.tcl))
	@cat $(BUILD)/$(1)/slvt_share.txt
	$(foreach period,$(OCC_PERIODS),$(MAKE) --no-print-directory occ-netlist-draw OCC_NETLIST=$(BUILD)/$(1)/final.v \
		SIM_TB=$(OCC_SRC)/tb SIM_DIR=$(BUILD)/$(1)/sim OCC_SEEDS='$(OCC_LAYOUT_SEEDS)' OCC_CORE_PERIOD_NS=$(period) \
		OCC_BENCH_PLUSARGS=$(OCC_APB_HELD) &&) true
	$(MAKE) --no-print-directory scan-sim SIM_TB=$(OCC_SRC)/tb SIM_DIR=$(BUILD)/$(1)/sim \
		SCAN_NETLIST=$(BUILD)/$(1)/final.v SCAN_CHAIN_LIST=$(BUILD)/$(1)/chains.txt
	@if $(MAKE) --no-print-directory scan-sim-bad SIM_TB=$(OCC_SRC)/tb SIM_DIR=$(BUILD)/$(1)/sim \
		SCAN_NETLIST=$(BUILD)/$(1)/final.v SCAN_CHAIN_LIST=$(BUILD)/$(1)/chains.txt > $(BUILD)/$(1)/scan_bad.log 2>&1; then \
		echo "scan-sim-bad passed a bad input"; exit 1; fi
	@echo "scan-sim-bad fails as it must"
	$(call occ_env,$(1)) $(MAKE) --no-print-directory worst_paths PATHS_DIR=$(BUILD)/$(1)
	$(call occ_env,$(1)) $(MAKE) --no-print-directory pin_table PIN_DEF=$(BUILD)/$(1)/final.def
	$(call occ_env,$(1)) $(MAKE) --no-print-directory clock_arrival ARRIVAL_DB=$(BUILD)/$(1)/final.odb ARRIVAL_DIR=$(BUILD)/$(1)
	$(MAKE) --no-print-directory power_sources SOURCES_DEF=$(BUILD)/$(1)/final.def

# The layout's whole sign-off: the layout, its own checks, the sign-off run,
# and its hand-off views with their check and the comparison of its abstract
# with the base release's
$(1)_signoff: $(1)_layout
	$(MAKE) --no-print-directory $(1)_checks
	signoff run signoff/$(TOP)_$(1).toml
	$(MAKE) --no-print-directory GRADE=$(OCC_GRADE_$(1)) views views_check views_check_fails \
		VIEW_SOURCE=$(BUILD)/$(1) VIEWS_DIR=$(BUILD)/views_$(1) VIEWS_CHECK_DIR=$(BUILD)/views_check_$(1)
	python3 scripts/lef_compare.py $(OCC_BASE_LEF_$(1)) $(BUILD)/views_$(1)/$(TOP).lef
endef
$(foreach layout,$(OCC_LAYOUTS),$(eval $(call occ_rules,$(layout))))

# Release 1.4's own checks beside those of every grade: the controller bench
# on the final netlist, the clock selects against their clocks, and the spare
# cells, each seen to fail once
.PHONY: release14_checks release14_select_timing

release14_checks: release14_select_timing spare_cells spare_cells_fails
	$(MAKE) --no-print-directory occ-netlist-draw OCC_NETLIST=$(FLOW_DIR)/final.v SIM_TB=$(OCC_SRC)/tb \
		SIM_DIR=$(FLOW_DIR)/sim OCC_SEEDS='$(OCC_LAYOUT_SEEDS)' OCC_CORE_PERIOD_NS=$(GRADE_PERIOD_NS_$(GRADE)) \
		OCC_BENCH_PLUSARGS=$(OCC_APB_HELD)

release14_select_timing: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef scripts/select_timing.tcl
	@for corner in slow fast; do \
		SELECT_APB=$(if $(filter 1v5 1v6,$(GRADE)),1,0) SELECT_SDC_DIR=constraints CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SPEF=$(FLOW_DIR)/final.spef \
		CHECK_CORNER=$$corner CHECK_REPORT=$(FLOW_DIR)/select_timing_$$corner.txt \
		$(call ROUTER_CHECK,scripts/select_timing.tcl) > $(FLOW_DIR)/select_timing_$$corner.log 2>&1 || \
		{ tail -20 $(FLOW_DIR)/select_timing_$$corner.log; exit 1; }; \
		cat $(FLOW_DIR)/select_timing_$$corner.txt; done
	@if SELECT_APB=$(if $(filter 1v5 1v6,$(GRADE)),1,0) SELECT_SDC_DIR=constraints CHECK_DB=$(FLOW_DIR)/final.odb \
		CHECK_SPEF=$(FLOW_DIR)/final.spef CHECK_CORNER=slow CHECK_REPORT=$(FLOW_DIR)/select_timing_tight.txt SELECT_MARGIN=1000 \
		$(call ROUTER_CHECK,scripts/select_timing.tcl) > $(FLOW_DIR)/select_timing_fails.log 2>&1; then \
		echo "select_timing passed a margin of 1000 ps"; exit 1; fi
	@grep 'selects change within 1000' $(FLOW_DIR)/select_timing_fails.log

# Release 1.5's own checks beside those of every grade: release 1.4's, with
# the APB select in the select timing and the controller bench on the final
# netlist under release 1.5's rule, also from a power-up in test mode, and
# every cell outside the fix against release 1.4's netlist, also seen to
# fail on a copy in which one kept gate changes its master
.PHONY: release15_checks release15_netlist_compare release15_fix_equivalence

# The fix against its RTL module: the spare cells and the clock cell cut out
# of the final netlist with the tie that the A2 gate keeps, proved equal to
# the patched select. With release 1.4's final netlist proved equal to
# release 1.3's RTL, every other cell compared to release 1.4's netlist, and
# the patch touching nothing but the select, this proves the final netlist
# equal to release 1.5's RTL. The proof is also seen to fail on a cut with
# the reset hold's OR taken off A2's gate.
FIX_PORTS := pclk=u_pclk_mux/u_cell/A1 scan_clk=u_pclk_mux/u_cell/B1 clk_out=u_pclk_mux/u_cell/Y \
	test_mode=spare_g17_dffhqnx1_1/D rst_n=spare_g05_oai22x1_1/A1

release15_fix_equivalence: $(FLOW_DIR)/final.v $(V15_SRC)/patched scripts/extract_cells.py
	python3 scripts/extract_cells.py $(FLOW_DIR)/final.v apb_clk_select $(FLOW_DIR)/fix_cells.v \
		--cells $(V15_SPARES) --cell spare_g05_tie3 $(addprefix --port ,$(FIX_PORTS))
	@diff -rq $(OCC_SRC)/rtl $(V15_SRC)/rtl > $(FLOW_DIR)/fix_rtl_diff.txt || true
	@cat $(FLOW_DIR)/fix_rtl_diff.txt
	@printf '%s\n' "Only in $(V15_SRC)/rtl: apb_clk_select.sv" \
		"Files $(OCC_SRC)/rtl/kimbolton_qm.sv and $(V15_SRC)/rtl/kimbolton_qm.sv differ" | sort > $(FLOW_DIR)/fix_rtl_expected.txt
	@sort $(FLOW_DIR)/fix_rtl_diff.txt | cmp -s - $(FLOW_DIR)/fix_rtl_expected.txt || \
		{ echo "the patch changes more than the select and its instance"; exit 1; }
	$(call EQUIVALENCE_UNIT,fix,$(FLOW_DIR)/fix_cells.v,$(V15_SRC)/rtl/sync_bit.sv $(V15_SRC)/rtl/apb_clk_select.sv,apb_clk_select,pclk scan_clk)
	@sed -E 's/(spare_g05_oai22x1_1 \(\.A1\()rst_n/\1test_mode/' $(FLOW_DIR)/fix_cells.v > $(FLOW_DIR)/fix_cells_bad.v
	@if $(MAKE) --no-print-directory release15_fix_equivalence_bad > $(FLOW_DIR)/fix_equivalence_bad.log 2>&1; then \
		echo "the fix's proof passed a cut without the reset hold"; exit 1; fi
	@grep -o "Verdict: [A-Z]*" $(EQ_ROOT)/fix_bad/run.log
	@echo "the fix's proof fails without the reset hold, as it must"

release15_fix_equivalence_bad:
	$(call EQUIVALENCE_UNIT,fix_bad,$(FLOW_DIR)/fix_cells_bad.v,$(V15_SRC)/rtl/sync_bit.sv $(V15_SRC)/rtl/apb_clk_select.sv,apb_clk_select,pclk scan_clk)

V15_POWER_UP_NETLIST_SEEDS := 1 2 3

release15_checks: release14_select_timing spare_cells spare_cells_fails release15_netlist_compare
	$(MAKE) --no-print-directory occ-netlist-draw OCC_NETLIST=$(FLOW_DIR)/final.v SIM_TB=$(V15_SRC)/tb \
		SIM_DIR=$(FLOW_DIR)/sim OCC_SEEDS='$(OCC_LAYOUT_SEEDS)' OCC_CORE_PERIOD_NS=$(V15_PERIOD_NS)
	$(MAKE) --no-print-directory occ-netlist-draw OCC_NETLIST=$(FLOW_DIR)/final.v SIM_TB=$(V15_SRC)/tb \
		SIM_DIR=$(FLOW_DIR)/sim OCC_SEEDS='$(V15_POWER_UP_NETLIST_SEEDS)' OCC_CORE_PERIOD_NS=$(V15_PERIOD_NS) \
		OCC_BENCH_PLUSARGS=$(OCC_POWER_UP_TEST)

# Release 1.6's own checks beside those of every grade: release 1.4's, with
# the APB select in the select timing, and the controller bench on the final
# netlist under release 1.5's rule, also from a power-up in test mode
.PHONY: release16_checks

release16_checks: release14_select_timing spare_cells spare_cells_fails reset_edge_probe
	$(MAKE) --no-print-directory occ-netlist-draw OCC_NETLIST=$(FLOW_DIR)/final.v SIM_TB=$(V16_SRC)/tb \
		SIM_DIR=$(FLOW_DIR)/sim OCC_SEEDS='$(OCC_LAYOUT_SEEDS)' OCC_CORE_PERIOD_NS=$(GRADE_PERIOD_NS_$(GRADE))
	$(MAKE) --no-print-directory occ-netlist-draw OCC_NETLIST=$(FLOW_DIR)/final.v SIM_TB=$(V16_SRC)/tb \
		SIM_DIR=$(FLOW_DIR)/sim OCC_SEEDS='$(V15_POWER_UP_NETLIST_SEEDS)' OCC_CORE_PERIOD_NS=$(GRADE_PERIOD_NS_$(GRADE)) \
		OCC_BENCH_PLUSARGS=$(OCC_POWER_UP_TEST)

release15_netlist_compare: $(FLOW_DIR)/final.v $(V15_BASE)/final.odb scripts/netlist_compare.py
	@: > $(FLOW_DIR)/eco_removed.txt
	python3 scripts/netlist_compare.py $(V15_BASE)/final.v $(FLOW_DIR)/final.v $(V15_SPARES) \
		$(FLOW_DIR)/eco_removed.txt $(FLOW_DIR)/netlist_compare.txt
	@sed -E '0,/^ (AND2x2_ASAP7_75t_R) /s// OR2x2_ASAP7_75t_R /' $(FLOW_DIR)/final.v > $(FLOW_DIR)/final_changed.v
	@if python3 scripts/netlist_compare.py $(V15_BASE)/final.v $(FLOW_DIR)/final_changed.v $(V15_SPARES) \
		$(FLOW_DIR)/eco_removed.txt $(FLOW_DIR)/netlist_compare_bad.txt > $(FLOW_DIR)/netlist_compare_bad.log 2>&1; then \
		echo "netlist_compare passed a netlist with a changed gate"; exit 1; fi
	@grep -m1 'master AND2x2_ASAP7_75t_R became OR2x2_ASAP7_75t_R' $(FLOW_DIR)/netlist_compare_bad.log

# Spare cells of the final layout against the release's settings, with the
# table of groups, which must equal the one committed for the release. The
# integration notes include the table of the latest release, whose fix uses
# some spares. The check is seen to fail on a copy without a group that
# leaves a point of the rows beyond reach, and in release 1.5 also on a fix
# list that leaves out one of the spares used.
.PHONY: spare_cells spare_cells_fails

SPARE_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
SPARE_TABLE_1v4 := doc/spare_cells_1v4.rst
SPARE_TABLE_1v5 := doc/spare_cells.rst
SPARE_TABLE_1v6 := doc/spare_cells_1v6.rst
SPARE_BAD_GROUP_1v4 := centre
SPARE_BAD_GROUP_1v5 := g06
SPARE_BAD_GROUP_1v6 := centre
SPARE_USED_1v5 := eco/apb_select_spares.txt
SPARE_CHECK = python3 scripts/spare_cells.py $(1) $(GRADE_SETTINGS) $(addprefix --lef ,$(SPARE_LEFS)) \
	$(addprefix --used ,$(SPARE_USED_$(GRADE)))

spare_cells: $(FLOW_DIR)/final.def
	@test -n "$(SPARE_TABLE_$(GRADE))" || { echo "spare_cells needs a GRADE whose settings plan spare cells"; exit 1; }
	$(call SPARE_CHECK,$<) --table $(FLOW_DIR)/spare_cells.rst
	@cmp -s $(FLOW_DIR)/spare_cells.rst $(SPARE_TABLE_$(GRADE)) || \
		{ echo "$(SPARE_TABLE_$(GRADE)) differs from the layout's table; copy $(FLOW_DIR)/spare_cells.rst"; exit 1; }

spare_cells_fails: $(FLOW_DIR)/final.def
	@test -n "$(SPARE_TABLE_$(GRADE))" || { echo "spare_cells_fails needs a GRADE whose settings plan spare cells"; exit 1; }
	python3 scripts/spare_cells.py $< --remove-group $(SPARE_BAD_GROUP_$(GRADE)) $(FLOW_DIR)/spare_missing.def
	@if $(call SPARE_CHECK,$(FLOW_DIR)/spare_missing.def) > $(FLOW_DIR)/spare_cells_fails.log 2>&1; then \
		echo "spare_cells passed a layout without group $(SPARE_BAD_GROUP_$(GRADE))"; exit 1; fi
	@grep 'FAIL nearest group' $(FLOW_DIR)/spare_cells_fails.log
	@if [ -n "$(SPARE_USED_$(GRADE))" ]; then \
		grep -v '^spare_g05_nand2x1_1 ' $(SPARE_USED_$(GRADE)) > $(FLOW_DIR)/spare_used_short.txt; \
		if python3 scripts/spare_cells.py $< $(GRADE_SETTINGS) $(addprefix --lef ,$(SPARE_LEFS)) \
			--used $(FLOW_DIR)/spare_used_short.txt > $(FLOW_DIR)/spare_cells_fails_used.log 2>&1; then \
			echo "spare_cells passed a fix list without spare_g05_nand2x1_1"; exit 1; fi; \
		grep 'FAIL spare_g05_nand2x1_1 is used, but no fix names it' $(FLOW_DIR)/spare_cells_fails_used.log; fi
