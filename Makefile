DESIGN = mesolite_spr
BUILD = build/$(DESIGN)
LOG_DIR = $(BUILD)/logs
REPORT_DIR = $(BUILD)/reports
STAMPS = $(BUILD)/stamps

include tools/tools.mk
include tools/own_checks.mk

# A Python 3 with the klayout module draws the pictures that need no layout database.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# KIT
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS = R L SL
CELL_GROUPS = AO INVBUF OA SEQ SIMPLE
ss_file = $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)VT_SS_nldm_*.lib*))
SYNTH_LIBERTY = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),$(call ss_file,$(group),$(vt))))
ff_file = $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)VT_FF_nldm_*.lib*)))
FAST_LIBERTY = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),$(call ff_file,$(group),$(vt))))
tt_file = $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)VT_TT_nldm_*.lib*)))
TYPICAL_LIBERTY = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),$(call tt_file,$(group),$(vt))))
MACRO_LIBERTY = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
LEF_FILES = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)
CELL_GDS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

# SYNTHESIS
SIGNOFF_DIR ?= /opt/signoff
RTL_FILES ?= rtl/mesolite_pkg.sv $(filter-out rtl/mesolite_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC = constraints/func.sdc
SYNTH_EFFORT ?= high
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* DFFHQNV* DFFHQNH2V*

export DESIGN BUILD LOG_DIR REPORT_DIR THREADS PLATFORM_DIR HOOK_DIR EXTRACTOR
export SYNTH_LIBERTY FAST_LIBERTY TYPICAL_LIBERTY MACRO_LIBERTY LEF_FILES TECH_LEF CELL_LEF MACRO_LEF CELL_GDS LAYOUT_TECH
export SIGNOFF_DIR RTL_FILES SYNTH_SDC SYNTH_EFFORT DONT_USE_CELLS

# TARGETS
CONSTRAINTS = constraints/func.sdc constraints/shift.sdc constraints/clocks_and_ports.tcl
EXTRACTION = flow/parasitics.tcl flow/extract.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place report picture cts route final handoff check-views check-views-bad view-checksums route-report check-floorplan early ci clean-layout FORCE
all: place report picture

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_6_scan_swap.odb
place: $(BUILD)/3_4_detail_place.odb
report: $(REPORT_DIR)/3_5_func_timing.rpt $(REPORT_DIR)/3_5_shift_timing.rpt
picture: $(BUILD)/3_4_detail_place.png
cts: $(BUILD)/4_3_hold_repair.odb
route: $(BUILD)/5_2_detail_route.odb
final: $(BUILD)/6_final.gds $(BUILD)/6_final.png

# CONTENT STAMPS
# A stamp is rewritten only when the content of its file changes, so stages follow content and not dates.
$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

# Each stage sees the settings file up to the end of its own section, so a changed setting
# restarts the flow at the first stage that reads it.
SECTION_2_1_floorplan = FLOORPLAN
SECTION_2_2_macro_place = MACROS
SECTION_2_3_pin_place = PINS
SECTION_2_4_tapcell = TAPS
SECTION_2_5_power_grid = POWER GRID
SECTION_2_6_scan_swap = SCAN FLOPS
SECTION_3_1_global_place = GLOBAL PLACEMENT
SECTION_3_2_scan_stitch = SCAN CHAINS
SECTION_3_3_repair = REPAIR
SECTION_3_4_detail_place = DETAILED PLACEMENT
SECTION_3_5_timing_report = REPORTS
SECTION_4_1_cts = CLOCK TREE
SECTION_4_2_scan_restitch = SCAN RESTITCH
SECTION_4_3_hold_repair = HOLD REPAIR
SECTION_5_1_global_route = GLOBAL ROUTING
SECTION_5_2_detail_route = DETAILED ROUTING
SECTION_6_0_eco = ECO
SECTION_6_0_hold_trim = HOLD TRIM
SECTION_6_1_vt_recovery = VT RECOVERY
SECTION_6_1_finish = FINISH
SECTION_6_2_handoff = HANDOFF

$(STAMPS)/settings/%.sha: FORCE
	@mkdir -p $(dir $@)
	@test -n "$(SECTION_$*)"
	@awk -v last="$(SECTION_$*)" '/^# [A-Z][A-Z ]*$$/ { if (seen) exit; if ($$0 == "# " last) seen = 1 } { print }' flow/settings.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(BUILD)/1_synth.v: $(call stamp,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS))
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	SYNTH_NETLIST=$@ $(SYNTHESIZE) > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; exit 1)

# LAYOUT
# The fourth argument sets the environment of a stage, such as its mode, corners and tree.
define layout_stage
$(BUILD)/$(1).odb: $(call stamp,flow/$(1).tcl flow/open_design.tcl $(CONSTRAINTS) $(BUILD)/$(2) $(3) $(wildcard $(HOOK_DIR)/$(1).tcl)) $(STAMPS)/settings/$(1).sha
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	MODE=func $(4) STAGE=$(1) PREVIOUS=$(BUILD)/$(2) $(LAYOUT) -log $(LOG_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || (tail -20 $(LOG_DIR)/$(1).log; exit 1)
endef

# The clock distribution that flow/settings.tcl names (clock_distribution): builder or trunk.
CLOCK_DISTRIBUTION := $(shell awk '$$1 == "set" && $$2 == "clock_distribution" { print $$3 }' flow/settings.tcl)
ifeq ($(filter builder trunk,$(CLOCK_DISTRIBUTION)),)
$(error flow/settings.tcl sets clock_distribution to '$(CLOCK_DISTRIBUTION)', not builder or trunk)
endif

CORNERS = slow fast
TRUNK_HOOK = $(wildcard $(HOOK_DIR)/trunk_routing.tcl)
TWO_CORNERS = CORNERS="$(CORNERS)"
BEHIND_TREE = $(TWO_CORNERS) CLOCK_TREE=1

$(eval $(call layout_stage,2_1_floorplan,1_synth.v))
$(eval $(call layout_stage,2_2_macro_place,2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_pin_place,2_2_macro_place.odb))
$(eval $(call layout_stage,2_4_tapcell,2_3_pin_place.odb))
$(eval $(call layout_stage,2_5_power_grid,2_4_tapcell.odb))
$(eval $(call layout_stage,2_6_scan_swap,2_5_power_grid.odb))
$(eval $(call layout_stage,3_1_global_place,2_6_scan_swap.odb,flow/bank_regions.tcl))
$(eval $(call layout_stage,3_2_scan_stitch,3_1_global_place.odb))
$(eval $(call layout_stage,3_3_repair,3_2_scan_stitch.odb,flow/legalize.tcl))
$(eval $(call layout_stage,3_4_detail_place,3_3_repair.odb,flow/legalize.tcl))
$(eval $(call layout_stage,4_1_cts,3_4_detail_place.odb,flow/legalize.tcl flow/cts_builder.tcl flow/cts_trunk.tcl flow/clock_balance.tcl $(TRUNK_HOOK),$(TWO_CORNERS)))
$(eval $(call layout_stage,4_2_scan_restitch,4_1_cts.odb,flow/legalize.tcl,$(BEHIND_TREE)))
$(eval $(call layout_stage,4_3_hold_repair,4_2_scan_restitch.odb,flow/legalize.tcl flow/scan_links.tcl,$(BEHIND_TREE)))
$(eval $(call layout_stage,5_1_global_route,4_3_hold_repair.odb,flow/legalize.tcl $(TRUNK_HOOK),$(BEHIND_TREE)))
$(eval $(call layout_stage,5_2_detail_route,5_1_global_route.odb,$(TRUNK_HOOK),$(BEHIND_TREE)))
$(eval $(call layout_stage,6_0_eco,5_2_detail_route.odb,flow/legalize.tcl flow/scan_links.tcl flow/clock_balance.tcl flow/port_margin.tcl $(EXTRACTION),$(BEHIND_TREE)))
$(eval $(call layout_stage,6_0_hold_trim,6_0_eco.odb,flow/port_margin.tcl $(EXTRACTION),$(BEHIND_TREE)))
$(eval $(call layout_stage,6_1_vt_recovery,6_0_hold_trim.odb,flow/port_margin.tcl $(EXTRACTION),$(BEHIND_TREE)))
$(eval $(call layout_stage,6_1_finish,6_1_vt_recovery.odb,,$(BEHIND_TREE)))

# REPORTS
$(REPORT_DIR)/3_5_%_timing.rpt: $(call stamp,flow/3_5_timing_report.tcl flow/open_design.tcl $(CONSTRAINTS) $(BUILD)/3_4_detail_place.odb $(wildcard $(HOOK_DIR)/3_5_timing_report.tcl)) $(STAMPS)/settings/3_5_timing_report.sha
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	MODE=$* STAGE=3_5_timing_report PREVIOUS=$(BUILD)/3_4_detail_place.odb $(LAYOUT) -log $(LOG_DIR)/3_5_$*_timing_report.log flow/3_5_timing_report.tcl > /dev/null 2>&1 || (tail -20 $(LOG_DIR)/3_5_$*_timing_report.log; exit 1)

# Each stage from the tree on is reported in both modes, at both corners, from its own checkpoint.
ROUTE_STAGES = 4_1_cts 4_2_scan_restitch 4_3_hold_repair 5_1_global_route 5_2_detail_route 6_0_eco 6_0_hold_trim 6_1_vt_recovery 6_1_finish
ROUTE_REPORTS = $(foreach stage,$(ROUTE_STAGES),$(foreach mode,func shift,$(REPORT_DIR)/$(stage)_$(mode)_summary.txt))
route-report: $(ROUTE_REPORTS)

define stage_report
$(REPORT_DIR)/$(1)_$(2)_summary.txt: $(call stamp,flow/stage_report.tcl flow/open_design.tcl $(EXTRACTION) $(CONSTRAINTS) $(BUILD)/$(1).odb) $(STAMPS)/settings/3_5_timing_report.sha
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	MODE=$(2) $(BEHIND_TREE) STAGE=$(1)_report REPORTED=$(1) PREVIOUS=$(BUILD)/$(1).odb $(LAYOUT) -log $(LOG_DIR)/$(1)_$(2)_report.log flow/stage_report.tcl > /dev/null 2>&1 || (tail -20 $(LOG_DIR)/$(1)_$(2)_report.log; exit 1)
endef
$(foreach stage,$(ROUTE_STAGES),$(foreach mode,func shift,$(eval $(call stage_report,$(stage),$(mode)))))

# PICTURES
$(BUILD)/3_4_detail_place.png: $(call stamp,flow/picture.tcl $(BUILD)/3_4_detail_place.odb)
	IMAGE=$@ LAYOUT_DEF=$(BUILD)/3_4_detail_place.def $(VIEWER) -log $(LOG_DIR)/picture.log flow/picture.tcl > /dev/null 2>&1 || (tail -20 $(LOG_DIR)/picture.log; exit 1)

$(BUILD)/6_final.png: $(call stamp,flow/final_picture.tcl $(BUILD)/6_1_finish.odb)
	IMAGE=$@ LAYOUT_DEF=$(BUILD)/6_final.def $(VIEWER) -log $(LOG_DIR)/final_picture.log flow/final_picture.tcl > /dev/null 2>&1 || (tail -20 $(LOG_DIR)/final_picture.log; exit 1)

# CLOCK PICTURE
# The routed clock distribution by level over the macros and bank regions, with its buffers and
# the macro clock buffers marked. The builder's levels are counted in buffers from the clk pin,
# over the nets with the trunk rule, and the drawn trunk's are taken from its net names.
klayout_python = test -n "$(KLAYOUT_PYTHON)" || { echo "$@: KLAYOUT_PYTHON is empty, set it to a Python 3 with the klayout module"; exit 2; }; \
  $(KLAYOUT_PYTHON) -c "import klayout.db, klayout.lay" 2> /dev/null || { echo "$@: $(KLAYOUT_PYTHON) cannot import klayout.db and klayout.lay"; exit 2; }
clock_picture = $(KLAYOUT_PYTHON) scripts/clock_picture.py --lef $(LEF_FILES) --rule $(TRUNK_RULE)

$(BUILD)/6_clock.png: $(call stamp,scripts/clock_picture.py scripts/trunk_rule.py $(BUILD)/6_1_finish.odb)
	@$(klayout_python)
	$(clock_picture) --tree $(CLOCK_DISTRIBUTION) --def $(BUILD)/6_final.def --out $@

clock-picture: $(BUILD)/6_clock.png

# The picture must not be drawn from the hand-made DEFs, the trunk's without a trunk net and the
# builder's without a net that carries the rule.
clock-picture-bad:
	@$(klayout_python)
	@status=0; output=$$($(clock_picture) --tree trunk --def tests/cases/clock_picture_no_trunk.def --out $(BUILD)/clock_picture_bad.png 2>&1) || status=$$?; \
	  echo "$$output"; \
	  if [ $$status -eq 1 ] && echo "$$output" | grep -q "ERROR no trunk net"; then \
	    echo "clock-picture-bad: the script failed on tests/cases/clock_picture_no_trunk.def, as it must"; \
	  else echo "clock-picture-bad: FAIL, exit $$status on tests/cases/clock_picture_no_trunk.def where 1 for no trunk net was expected"; exit 1; fi
	@status=0; output=$$($(clock_picture) --tree builder --def tests/cases/clock_picture_no_rule.def --out $(BUILD)/clock_picture_bad.png 2>&1) || status=$$?; \
	  echo "$$output"; \
	  if [ $$status -eq 1 ] && echo "$$output" | grep -q "ERROR no net with the rule $(TRUNK_RULE)"; then \
	    echo "clock-picture-bad: the script failed on tests/cases/clock_picture_no_rule.def, as it must"; \
	  else echo "clock-picture-bad: FAIL, exit $$status on tests/cases/clock_picture_no_rule.def where 1 for no net with the rule was expected"; exit 1; fi

.PHONY: clock-picture clock-picture-bad

# GDS
# The kit's cell layouts are read where they lie. The macros have no layout in the kit and stay empty.
$(BUILD)/6_final.gds: $(call stamp,$(BUILD)/6_1_finish.odb $(STREAM_SCRIPT))
	$(STREAM) > /dev/null 2>&1 || (tail -20 $(LOG_DIR)/6_final_gds.log; exit 1)

# HANDOFF
# The timing views and the parasitics come at SS, TT and FF. The macros' Liberty is typical
# only and serves every corner.
HANDOFF = $(BUILD)/handoff
VIEW_CONSTRAINTS = constraints/view.sdc constraints/view_shift.sdc constraints/view_ports.tcl
VIEW_CORNERS = slow typical fast
VIEW_LIBERTY_slow = $(SYNTH_LIBERTY)
VIEW_LIBERTY_typical = $(TYPICAL_LIBERTY)
VIEW_LIBERTY_fast = $(FAST_LIBERTY)
HANDOFF_FILES = $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN)_scan_chains.txt \
  $(foreach mode,func shift,$(HANDOFF)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef)

$(HANDOFF)/$(DESIGN).lef: $(call stamp,flow/6_2_handoff.tcl flow/open_design.tcl $(EXTRACTION) $(CONSTRAINTS) $(VIEW_CONSTRAINTS) $(BUILD)/6_1_finish.odb) $(STAMPS)/settings/6_2_handoff.sha
	@mkdir -p $(LOG_DIR) $(HANDOFF)
	MODE=func $(BEHIND_TREE) VIEW_CORNERS="$(VIEW_CORNERS)" STAGE=6_2_handoff PREVIOUS=$(BUILD)/6_1_finish.odb HANDOFF=$(HANDOFF) $(LAYOUT) -log $(LOG_DIR)/6_2_handoff.log flow/6_2_handoff.tcl > /dev/null 2>&1 || (tail -20 $(LOG_DIR)/6_2_handoff.log; exit 1)

$(HANDOFF)/$(DESIGN).v $(foreach mode,func shift,$(HANDOFF)/$(DESIGN)_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef): $(HANDOFF)/$(DESIGN).lef

# Chain order as built, from scan_in to scan_out, traced in the hand-off netlist
$(HANDOFF)/$(DESIGN)_scan_chains.txt: $(HANDOFF)/$(DESIGN).v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< --order $@

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

handoff: $(HANDOFF_FILES)

# Each corner has a session of its own, so that no view takes another corner's delays.
view_session = VIEW_CORNER=$(1) VIEW_LIBERTY="$(VIEW_LIBERTY_$(1))" PREVIOUS=$(BUILD)/6_1_finish.odb HANDOFF=$(HANDOFF)
view_inputs = $(call stamp,flow/$(1).tcl flow/open_view.tcl $(VIEW_CONSTRAINTS) $(BUILD)/6_1_finish.odb $(HANDOFF)/$(DESIGN)_$(2).spef) $(STAMPS)/settings/6_2_handoff.sha

define timing_view
$(HANDOFF)/$(DESIGN)_$(1).lib: $(call view_inputs,6_3_timing_view,$(1))
	STAGE=6_3_timing_view $(call view_session,$(1)) $(LAYOUT) -log $(LOG_DIR)/6_3_timing_view_$(1).log flow/6_3_timing_view.tcl > /dev/null 2>&1 || (tail -20 $(LOG_DIR)/6_3_timing_view_$(1).log; exit 1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

# VIEW CHECK
# The block's own timing of its ports at each corner, from the same database and parasitics.
PORT_TIMING = $(foreach corner,$(VIEW_CORNERS),$(REPORT_DIR)/6_4_port_timing_$(corner).txt)

define port_timing
$(REPORT_DIR)/6_4_port_timing_$(1).txt: $(call view_inputs,6_4_port_timing,$(1))
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	STAGE=6_4_port_timing $(call view_session,$(1)) $(LAYOUT) -log $(LOG_DIR)/6_4_port_timing_$(1).log flow/6_4_port_timing.tcl > /dev/null 2>&1 || (tail -20 $(LOG_DIR)/6_4_port_timing_$(1).log; exit 1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call port_timing,$(corner))))

VIEW_CHECK_ARGS = --rtl rtl/$(DESIGN).sv --interface doc/interface.rst --lef $(HANDOFF)/$(DESIGN).lef \
  --netlist $(HANDOFF)/$(DESIGN).v --gds $(HANDOFF)/$(DESIGN).gds --cell-lef $(CELL_LEF) $(MACRO_LEF) --edge-layer west=M4 --edge-layer south=M5 \
  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(HANDOFF)/$(DESIGN)_$(corner).lib --timing $(corner)=$(REPORT_DIR)/6_4_port_timing_$(corner).txt) \
  --checksums $(VIEW_CHECKSUMS) $(foreach file,$(HANDOFF_FILES),--view $(file))

# The published checksums of the views, written by the view-checksums target from the release
# build and committed with it: release 1.4 for the builder's tree, and the drawn trunk's trial 12
# of runs/clock_distribution.rst for the trunk, built from release 1.3's RTL. Release 1.3 keeps
# its builds' checksums in runs/views_1_3.sha256 (third), runs/views_1_3_first.sha256 and
# runs/views_1_3_second.sha256, and releases 1.1 and 1.2 in runs/views_1_1.sha256 and
# runs/views_1_2.sha256 (built from commit 971f8df).
VIEW_CHECKSUMS_builder = runs/views_1_4.sha256
VIEW_CHECKSUMS_trunk = runs/views_trunk.sha256
VIEW_CHECKSUMS = $(VIEW_CHECKSUMS_$(CLOCK_DISTRIBUTION))

check-views: $(HANDOFF_FILES) $(PORT_TIMING)
	python3 scripts/check_views.py $(VIEW_CHECK_ARGS)

view-checksums: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > $(abspath $(BUILD))/view_checksums.sha256

# Each bad copy of a view or of a timing report must make the check fail.
check-views-bad: $(HANDOFF_FILES) $(PORT_TIMING)
	python3 tests/views/bad_views.py --out $(CHECKS_DIR)/views_bad -- $(VIEW_CHECK_ARGS)

# FLOORPLAN CHECK
CHECK_DEF ?= $(BUILD)/3_4_detail_place.def
CHECK_NETLIST ?= $(BUILD)/1_synth.v
check-floorplan: $(BUILD)/3_4_detail_place.odb
	LAYOUT_DEF=$(CHECK_DEF) SYNTH_NETLIST=$(CHECK_NETLIST) $(CHECKER) scripts/check_floorplan.tcl

# EARLY SIGN-OFF
early: $(BUILD)/3_4_detail_place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/3_4_detail_place.def --out $(BUILD)/signoff_early

# FLOW CHECKS
.PHONY: flow-checks
flow-checks: flow-checks-func flow-checks-shift

flow-checks-%: $(BUILD)/3_4_detail_place.odb
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/3_6_$*_checks.txt
	MODE=$* PREVIOUS=$(BUILD)/3_4_detail_place.odb $(LAYOUT) -log $(LOG_DIR)/3_6_$*_ci_checks.log flow/3_6_ci_checks.tcl > /dev/null 2>&1; \
	  status=$$?; cat $(REPORT_DIR)/3_6_$*_checks.txt 2>/dev/null || tail -20 $(LOG_DIR)/3_6_$*_ci_checks.log; exit $$status

# EQUIVALENCE
.PHONY: equiv
$(BUILD)/3_4_detail_place.v: $(call stamp,flow/netlist.tcl $(BUILD)/3_4_detail_place.odb)
	PREVIOUS=$(BUILD)/3_4_detail_place.odb NETLIST=$@ $(LAYOUT) -log $(LOG_DIR)/3_4_netlist.log flow/netlist.tcl > /dev/null 2>&1 || (tail -20 $(LOG_DIR)/3_4_netlist.log; exit 1)

equiv: $(BUILD)/3_4_detail_place.v $(BUILD)/1_synth.v
	$(EQUIVALENCE) $(BUILD)/3_4_detail_place.v $(BUILD)/equiv

# CONTINUOUS INTEGRATION
# The steps run one after another, and the first failure stops the run.
SIGNOFF_CI = $(dir $(BUILD))signoff_ci
ci:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)
	$(MAKE) walk-order walk-order-bad
	$(MAKE) place report
	$(MAKE) flow-checks
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) early

# CLEANING
clean-layout:
	rm -f $(BUILD)/2_*.odb $(BUILD)/3_*.odb $(BUILD)/4_*.odb $(BUILD)/5_*.odb $(BUILD)/6_*.odb $(BUILD)/*.def $(BUILD)/*.png
	rm -f $(BUILD)/6_final.*
	rm -rf $(HANDOFF)

# QUERIES
print-%:
	@echo '$($*)'

# SIGN-OFF
# Every own check runs even when an earlier one misses, and the target fails at the end if any did.
OWN_LOG = $(REPORT_DIR)/own_checks.txt
SIGNOFF_JOBS ?= 8
signoff: final handoff
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Clock budgets at SS and FF from the specification's clocking section: skew, insertion and the
# macros' lead with its tap tolerance
CLOCK_LIMITS_slow = CLOCK_MAX_SKEW_PS=50 CLOCK_MAX_INSERTION_PS=450 CLOCK_OFFSET_MIN_PS=48 CLOCK_OFFSET_MAX_PS=60
CLOCK_LIMITS_fast = CLOCK_MAX_SKEW_PS=30 CLOCK_MAX_INSERTION_PS=270 CLOCK_OFFSET_MIN_PS=28 CLOCK_OFFSET_MAX_PS=36
CLOCK_LIBERTY_slow = $(SYNTH_LIBERTY)
CLOCK_LIBERTY_fast = $(FAST_LIBERTY)
clock_check = CLOCK_CORNER=$(1) CLOCK_DEF=$(BUILD)/6_final.def CLOCK_LEFS="$(LEF_FILES)" CLOCK_LIBS="$(CLOCK_LIBERTY_$(1)) $(MACRO_LIBERTY)" \
  CLOCK_SDC=constraints/func.sdc CLOCK_SPEF=$(BUILD)/6_1_finish_report.spef $(CLOCK_LIMITS_$(1)) timeout 900 $(CHECKER) scripts/clock_tree.tcl

# The same check at global routing, on the router's estimate, judges a tree before detailed routing.
clock_check_route = CLOCK_CORNER=$(1) CLOCK_ODB=$(BUILD)/5_1_global_route.odb CLOCK_PARASITICS=global_route \
  CLOCK_LIBS="$(CLOCK_LIBERTY_$(1)) $(MACRO_LIBERTY)" CLOCK_SDC=constraints/func.sdc $(CLOCK_LIMITS_$(1)) \
  timeout 900 $(LAYOUT) scripts/clock_tree.tcl

.PHONY: clock-check-route
clock-check-route: $(BUILD)/5_1_global_route.odb
	@status=0; \
	$(call clock_check_route,slow) > $(REPORT_DIR)/clock_check_route_slow.txt 2>&1 || status=1; \
	$(call clock_check_route,fast) > $(REPORT_DIR)/clock_check_route_fast.txt 2>&1 || status=1; \
	grep -h "^FIGURE\|clock_tree:" $(REPORT_DIR)/clock_check_route_slow.txt $(REPORT_DIR)/clock_check_route_fast.txt; exit $$status

own-checks: $(BUILD)/6_1_finish.odb $(REPORT_DIR)/6_1_finish_func_summary.txt
	@mkdir -p $(REPORT_DIR)
	@rm -f $(OWN_LOG)
	@status=0; \
	python3 scripts/slvt_share.py $(BUILD)/6_final.v >> $(OWN_LOG) 2>&1 || status=1; \
	python3 scripts/outline.py $(BUILD)/3_4_detail_place.def --lef $(LEF_FILES) --netlist $(BUILD)/1_synth.v >> $(OWN_LOG) 2>&1 || status=1; \
	$(call clock_check,slow) >> $(OWN_LOG) 2>&1 || status=1; \
	$(call clock_check,fast) >> $(OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD)/6_final.def >> $(OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD)/6_final.v >> $(OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory xcheck >> $(OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(BUILD)/6_final.v >> $(OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory walk-gap >> $(OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory walk-gap-bad >> $(OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory walk-order >> $(OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory walk-order-bad >> $(OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory trunk-rule >> $(OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory trunk-rule-bad >> $(OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory check-views >> $(OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory mutant-proofs >> $(OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory mutant-proofs-bad >> $(OWN_LOG) 2>&1 || status=1; \
	grep -h "^FIGURE\|FAIL\|PASS\|walk-gap-bad\|walk-order-bad\|trunk-rule-bad\|mutant-proofs-bad" $(OWN_LOG); exit $$status

# CLOCK LEVELS
# Insertion of every register and macro clock pin by tree level at SS and FF, on the parasitics of
# the own clock check. CLOCK_LEVEL_PRESET names the level classes: builder for a tree that the
# builder made from the pin, drawn for the drawn trunk. Another layout is given by
# CLOCK_LEVELS_DEF and CLOCK_LEVELS_SPEF with CLOCK_LEVELS_INPUTS empty.
CLOCK_LEVEL_PRESET_builder = builder
CLOCK_LEVEL_PRESET_trunk = drawn
CLOCK_LEVEL_PRESET ?= $(CLOCK_LEVEL_PRESET_$(CLOCK_DISTRIBUTION))
CLOCK_LEVELS_DEF ?= $(BUILD)/6_final.def
CLOCK_LEVELS_SPEF ?= $(BUILD)/6_1_finish_report.spef
CLOCK_LEVELS_INPUTS ?= $(BUILD)/6_1_finish.odb $(REPORT_DIR)/6_1_finish_func_summary.txt
clock_levels = CLOCK_CORNER=$(1) CLOCK_DEF=$(CLOCK_LEVELS_DEF) CLOCK_LEFS="$(LEF_FILES)" CLOCK_LIBS="$(CLOCK_LIBERTY_$(1)) $(MACRO_LIBERTY)" \
  CLOCK_SDC=constraints/func.sdc CLOCK_SPEF=$(or $(CLOCK_LEVELS_SPEF_$(1)),$(CLOCK_LEVELS_SPEF)) CLOCK_LEVEL_PRESET=$(CLOCK_LEVEL_PRESET) \
  CLOCK_LEVELS_OUT=$(REPORT_DIR)/clock_levels_$(1).txt timeout 900 $(CHECKER) scripts/clock_levels.tcl

clock-levels: $(CLOCK_LEVELS_INPUTS)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@status=0; \
	for corner in $(CORNERS); do rm -f $(REPORT_DIR)/clock_levels_$$corner.txt; done; \
	$(call clock_levels,slow) > $(LOG_DIR)/clock_levels_slow.log 2>&1 || status=1; \
	$(call clock_levels,fast) > $(LOG_DIR)/clock_levels_fast.log 2>&1 || status=1; \
	for corner in $(CORNERS); do \
	  if [ -s $(REPORT_DIR)/clock_levels_$$corner.txt ]; then grep -h "^clock_levels:\|clock pins:" $(REPORT_DIR)/clock_levels_$$corner.txt; \
	  else echo "clock_levels: FAIL, no report at $$corner"; tail -5 $(LOG_DIR)/clock_levels_$$corner.log; fi; \
	done; exit $$status

# TRUNK RULE
# Every routed entry of the nets that carry the trunk rule must use the rule, but for pin stubs:
# a connected piece of TAPER wiring that touches exactly one pin of its net and has at most
# TRUNK_STUB_UM of wire, and for single vias and patches without wire. The rule's name is the flow's own (trunk_rule in flow/settings.tcl).
TRUNK_RULE = $(or $(shell awk '$$1 == "set" && $$2 == "trunk_rule" { print $$3 }' flow/settings.tcl),clock_trunk)
TRUNK_STUB_UM ?= 2
TRUNK_RULE_DEF ?= $(BUILD)/6_final.def
TRUNK_RULE_INPUTS ?= $(BUILD)/6_1_finish.odb
trunk_rule = python3 scripts/trunk_rule.py $(1) --lef $(LEF_FILES) --rule $(TRUNK_RULE) --stub-um $(TRUNK_STUB_UM)

trunk-rule: $(TRUNK_RULE_INPUTS)
	$(call trunk_rule,$(TRUNK_RULE_DEF))

# The check must pass on the hand-made excerpt with one short stub and fail on the one with a
# long TAPER segment.
trunk-rule-bad:
	@$(call trunk_rule,tests/cases/trunk_rule_good.def) > /dev/null || \
	  { echo "trunk-rule-bad: FAIL, the check does not pass tests/cases/trunk_rule_good.def"; exit 1; }
	@status=0; $(call trunk_rule,tests/cases/trunk_rule_bad.def) || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "trunk-rule-bad: the check failed on tests/cases/trunk_rule_bad.def, as it must"; \
	  else echo "trunk-rule-bad: FAIL, exit $$status on tests/cases/trunk_rule_bad.def where 1 was expected"; exit 1; fi

.PHONY: clock-levels trunk-rule trunk-rule-bad

# README PICTURE
# The pictures are generated by this target and committed with flow/floorplan_picture.tcl and
# scripts/clock_picture.py: the final placement with the cells coloured by group, reduced to 640
# pixels (doc/images/layout_1_4.png for the builder's tree, release 1.4, and layout_trunk.png for
# the drawn trunk), and the routed clock distribution over the floorplan at 800 pixels
# (clock_1_4.png and clock.png). Releases 1.1, 1.2 and 1.3 keep layout.png, layout_1_2.png,
# layout_1_3.png and clock_1_3.png.
$(BUILD)/floorplan.png: $(call stamp,flow/floorplan_picture.tcl $(BUILD)/6_1_finish.odb)
	@mkdir -p $(LOG_DIR)
	IMAGE=$@ LAYOUT_DEF=$(BUILD)/6_final.def $(VIEWER) -gui -log $(LOG_DIR)/floorplan_picture.log flow/floorplan_picture.tcl > /dev/null 2>&1 || (tail -20 $(LOG_DIR)/floorplan_picture.log; exit 1)

# The builder's tree is drawn at 800 pixels, where the resize below changes nothing. A resize from
# 1600 pixels adds shades at every wire edge, which take most of the 64 colours and leave the
# levels with little wire without a colour of their own.
$(BUILD)/6_clock_800.png: $(call stamp,scripts/clock_picture.py scripts/trunk_rule.py $(BUILD)/6_1_finish.odb)
	@$(klayout_python)
	$(clock_picture) --tree $(CLOCK_DISTRIBUTION) --def $(BUILD)/6_final.def --width 800 --out $@

README_PICTURES_builder = $(BUILD)/floorplan.png $(BUILD)/6_clock_800.png
README_PICTURES_trunk = $(BUILD)/floorplan.png $(BUILD)/6_clock.png
readme-picture: $(README_PICTURES_$(CLOCK_DISTRIBUTION))
ifeq ($(CLOCK_DISTRIBUTION),trunk)
	convert $(BUILD)/floorplan.png -resize 640x -colors 64 doc/images/layout_trunk.png
	convert $(BUILD)/6_clock.png -resize 800x -colors 64 doc/images/clock.png
else
	convert $(BUILD)/floorplan.png -resize 640x -colors 64 doc/images/layout_1_4.png
	convert $(BUILD)/6_clock_800.png -resize 800x -colors 64 doc/images/clock_1_4.png
endif

.PHONY: signoff own-checks readme-picture
