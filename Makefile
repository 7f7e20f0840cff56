# Kimbolton-QM: synthesis, layout through placement, equivalence and checks

TOP := kimbolton_qm
THREADS ?= 4
BUILD := build
FLOW_DIR := $(BUILD)/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
EQ_WALL_S ?= 1800

RTL := rtl/kqm_pkg.sv $(filter-out rtl/kqm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
MODES := func shift capture

CELL_LIBS := $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))))
MACRO_LIBS := views/sram2p_128x64.lib views/sram2pm_128x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
MACRO_LEFS := views/sram2p_128x64.lef views/sram2pm_128x64.lef \
	views/fakeram_256x64.lef views/fakeram_256x128.lef
FLOW_SETTINGS := flow/settings.tcl flow/common.tcl

RTL_FILES = $(RTL)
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
	equivalence_final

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

$(FLOW_DIR)/synth.hash: $(RTL) $(CONSTRAINTS) $(MACRO_LIBS) $(MACRO_LEFS) tools/synth.tcl $(FLOW_SETTINGS) FORCE
	$(call input_hash,$(TOP))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.hash
	$(call logged,synth,$(SYNTHESIZE))
	@cat $(FLOW_DIR)/cells_by_unit.txt

# Floorplan, power grid and scan flops
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan_swap: $(FLOW_DIR)/scan.odb

$(FLOW_DIR)/floorplan.hash: $(FLOW_DIR)/synth.v flow/floorplan.tcl $(FLOW_SETTINGS) $(MACRO_LEFS) FORCE
	$(call input_hash)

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

$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/drt.hash
	$(call timed,drt,$(call ROUTER_STAGE,drt,$(CHECKS_drt)))
	@grep '^drt:' $(FLOW_DIR)/drt.log

$(FLOW_DIR)/fill.hash: $(FLOW_DIR)/routed.odb flow/fill.tcl $(FLOW_SETTINGS) FORCE
	$(call input_hash)

$(FLOW_DIR)/filled.odb: $(FLOW_DIR)/fill.hash
	$(call timed,fill,$(call ROUTER_STAGE,fill,$(CHECKS_fill)))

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

# Every layout stage and check, and a summary of their times and figures
layout: $(FLOW_DIR)/layout_summary.txt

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

# Equivalence of the synthesized and the placed netlist with the RTL
equivalence: $(FLOW_DIR)/eq_synth.ok $(FLOW_DIR)/eq_placed.ok

$(FLOW_DIR)/eq_synth.hash: $(FLOW_DIR)/synth.v $(RTL) $(MACRO_LIBS) FORCE
	$(call input_hash,$(EQ_WALL_S))

$(FLOW_DIR)/eq_synth.ok: $(FLOW_DIR)/eq_synth.hash
	@echo "equivalence of the synthesized netlist"
	$(call EQUIVALENCE,synth,$(FLOW_DIR)/synth.v)
	@touch $@

$(FLOW_DIR)/eq_placed.hash: $(FLOW_DIR)/placed.odb $(FLOW_DIR)/synth.v $(RTL) $(MACRO_LIBS) FORCE
	$(call input_hash,$(EQ_WALL_S))

$(FLOW_DIR)/eq_placed.ok: $(FLOW_DIR)/eq_placed.hash
	@echo "equivalence of the placed netlist"
	$(call EQUIVALENCE,placed,$(FLOW_DIR)/placed.v)
	@touch $@

# Equivalence of the final netlist. Its scan chains are stitched, so with
# shift off the scan outputs still differ from the RTL, which ties most of
# them low, and they are left out; the scan shift simulation covers them.
equivalence_final: $(FLOW_DIR)/eq_final.ok

$(FLOW_DIR)/eq_final.hash: $(FLOW_DIR)/final.odb $(RTL) $(MACRO_LIBS) FORCE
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

# What CI runs on every landing
bench_signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Feed points of the static drop check, from the final layout's M7 pins.
# The file is committed, and make signoff fails when it is out of date.
power_sources: $(FLOW_DIR)/final.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/final.def $(FLOW_DIR)/$(TOP).sources.toml
	cmp -s $(FLOW_DIR)/$(TOP).sources.toml signoff/$(TOP).sources.toml || \
		{ echo "signoff/$(TOP).sources.toml differs from the layout's; copy $(FLOW_DIR)/$(TOP).sources.toml"; exit 1; }

# The whole sign-off: every level rebuilt to GDS, the sign-off command, and
# the project's own checks on the final layout
signoff: layout equivalence_final power_sources clock_report slvt_share
	$(MAKE) --no-print-directory sim_checks sim_checks_fail SCAN_NETLIST=$(FLOW_DIR)/final.v
	signoff run $(SIGNOFF_CONFIG)

# Own simulations, each also run on a bad input that it must fail
sim_checks: $(FLOW_DIR)/stitched.odb occ-sim xprop-sim scan-sim

sim_checks_fail: $(FLOW_DIR)/stitched.odb
	@for bad in occ-sim-bad xprop-sim-bad scan-sim-bad; do \
		if $(MAKE) --no-print-directory $$bad > /dev/null 2>&1; then \
			echo "$$bad passed a bad input"; exit 1; fi; \
		echo "$$bad fails as it must"; done

ci: bench_signoff timing equivalence early check_floorplan check_floorplan_fails sim_checks sim_checks_fail

# README picture: the placed (later the routed) layout without supply wiring
PICTURE_SOURCE ?= $(FLOW_DIR)/placed.def

picture: $(PICTURE_SOURCE)
	mkdir -p $(FLOW_DIR)/picture
	awk '/^SPECIALNETS/{skip=1} !skip{print} /^END SPECIALNETS/{skip=0}' $(PICTURE_SOURCE) > $(FLOW_DIR)/picture/layout.def
	PICTURE_DEF=$(FLOW_DIR)/picture/layout.def PICTURE_PNG=$(FLOW_DIR)/picture/layout_full.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	convert $(FLOW_DIR)/picture/layout_full.png -resize 520x doc/layout.png

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(FLOW_DIR)
