DESIGN = mesolite_spr
BUILD = build/$(DESIGN)
LOG_DIR = $(BUILD)/logs
REPORT_DIR = $(BUILD)/reports
STAMPS = $(BUILD)/stamps

include tools/tools.mk

# KIT
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS = R L SL
CELL_GROUPS = AO INVBUF OA SEQ SIMPLE
ss_file = $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)VT_SS_nldm_*.lib*))
SYNTH_LIBERTY = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),$(call ss_file,$(group),$(vt))))
MACRO_LIBERTY = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
LEF_FILES = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)

# SYNTHESIS
SIGNOFF_DIR ?= /opt/signoff
RTL_FILES ?= rtl/mesolite_pkg.sv $(filter-out rtl/mesolite_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC = constraints/func.sdc
SYNTH_EFFORT ?= high
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* DFFHQNV* DFFHQNH2V*

export DESIGN BUILD LOG_DIR REPORT_DIR THREADS PLATFORM_DIR HOOK_DIR
export SYNTH_LIBERTY MACRO_LIBERTY LEF_FILES TECH_LEF CELL_LEF MACRO_LEF
export SIGNOFF_DIR RTL_FILES SYNTH_SDC SYNTH_EFFORT DONT_USE_CELLS

# TARGETS
CONSTRAINTS = constraints/func.sdc constraints/shift.sdc constraints/clocks_and_ports.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place report picture check-floorplan early ci clean-layout FORCE
all: place report picture

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_6_scan_swap.odb
place: $(BUILD)/3_4_detail_place.odb
report: $(REPORT_DIR)/3_5_func_timing.rpt $(REPORT_DIR)/3_5_shift_timing.rpt
picture: $(BUILD)/3_4_detail_place.png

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

$(STAMPS)/settings/%.sha: FORCE
	@mkdir -p $(dir $@)
	@awk -v last="$(SECTION_$*)" '/^# [A-Z][A-Z ]*$$/ { if (seen) exit; if ($$0 == "# " last) seen = 1 } { print }' flow/settings.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(BUILD)/1_synth.v: $(call stamp,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS))
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	SYNTH_NETLIST=$@ $(SYNTHESIZE) > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; exit 1)

# LAYOUT
define layout_stage
$(BUILD)/$(1).odb: $(call stamp,flow/$(1).tcl flow/open_design.tcl $(CONSTRAINTS) $(BUILD)/$(2) $(3) $(wildcard $(HOOK_DIR)/$(1).tcl)) $(STAMPS)/settings/$(1).sha
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	MODE=func STAGE=$(1) PREVIOUS=$(BUILD)/$(2) $(LAYOUT) -log $(LOG_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || (tail -20 $(LOG_DIR)/$(1).log; exit 1)
endef

$(eval $(call layout_stage,2_1_floorplan,1_synth.v))
$(eval $(call layout_stage,2_2_macro_place,2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_pin_place,2_2_macro_place.odb))
$(eval $(call layout_stage,2_4_tapcell,2_3_pin_place.odb))
$(eval $(call layout_stage,2_5_power_grid,2_4_tapcell.odb))
$(eval $(call layout_stage,2_6_scan_swap,2_5_power_grid.odb))
$(eval $(call layout_stage,3_1_global_place,2_6_scan_swap.odb,flow/bank_regions.tcl))
$(eval $(call layout_stage,3_2_scan_stitch,3_1_global_place.odb))
$(eval $(call layout_stage,3_3_repair,3_2_scan_stitch.odb))
$(eval $(call layout_stage,3_4_detail_place,3_3_repair.odb))

# REPORTS
$(REPORT_DIR)/3_5_%_timing.rpt: $(call stamp,flow/3_5_timing_report.tcl flow/open_design.tcl $(CONSTRAINTS) $(BUILD)/3_4_detail_place.odb $(wildcard $(HOOK_DIR)/3_5_timing_report.tcl)) $(STAMPS)/settings/3_5_timing_report.sha
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	MODE=$* STAGE=3_5_timing_report PREVIOUS=$(BUILD)/3_4_detail_place.odb $(LAYOUT) -log $(LOG_DIR)/3_5_$*_timing_report.log flow/3_5_timing_report.tcl > /dev/null 2>&1 || (tail -20 $(LOG_DIR)/3_5_$*_timing_report.log; exit 1)

$(BUILD)/3_4_detail_place.png: $(call stamp,flow/picture.tcl $(BUILD)/3_4_detail_place.odb)
	IMAGE=$@ LAYOUT_DEF=$(BUILD)/3_4_detail_place.def $(VIEWER) -log $(LOG_DIR)/picture.log flow/picture.tcl > /dev/null 2>&1 || (tail -20 $(LOG_DIR)/picture.log; exit 1)

# FLOORPLAN CHECK
CHECK_DEF ?= $(BUILD)/3_4_detail_place.def
check-floorplan: $(BUILD)/3_4_detail_place.odb
	LAYOUT_DEF=$(CHECK_DEF) SYNTH_NETLIST=$(BUILD)/1_synth.v $(CHECKER) scripts/check_floorplan.tcl

# EARLY SIGN-OFF
early: $(BUILD)/3_4_detail_place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/3_4_detail_place.def --out $(BUILD)/signoff_early

# CONTINUOUS INTEGRATION
ci: place report check-floorplan early

# CLEANING
clean-layout:
	rm -f $(BUILD)/2_*.odb $(BUILD)/3_*.odb $(BUILD)/*.def $(BUILD)/*.png

# QUERIES
print-%:
	@echo '$($*)'
