# ECO LAYOUT
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_START = $(BUILD)/6_1_finish.odb
ECO_FINISH = $(ECO_BUILD)/7_5_eco_finish.odb
ECO_SCRIPTS = flow/open_design.tcl eco/settings.tcl eco/start.tcl
ECO_START_FILES = $(addprefix $(ECO_BUILD)/,7_0_start_cells.txt 7_0_start_nets.txt 7_0_start_endpoints.txt)
eco_session = BUILD=$(ECO_BUILD) LOG_DIR=$(ECO_LOG_DIR) REPORT_DIR=$(ECO_REPORT_DIR)

.PHONY: eco eco-changes eco-check-views eco-view-checksums own-checks-eco eco-picture

# START
# Cells, net pins, extraction and worst setup endpoints of the release, which the ECO compares with.
$(ECO_BUILD)/7_0_start_nets.txt: $(call stamp,eco/7_0_eco_start.tcl $(ECO_SCRIPTS) $(EXTRACTION) $(CONSTRAINTS) $(ECO_START)) $(STAMPS)/settings/6_2_handoff.sha
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	$(eco_session) MODE=func $(BEHIND_TREE) STAGE=7_0_eco_start PREVIOUS=$(ECO_START) $(LAYOUT) -log $(ECO_LOG_DIR)/7_0_eco_start.log eco/7_0_eco_start.tcl > /dev/null 2>&1 || (tail -20 $(ECO_LOG_DIR)/7_0_eco_start.log; exit 1)

$(ECO_BUILD)/7_0_start_cells.txt $(ECO_BUILD)/7_0_start_endpoints.txt $(ECO_BUILD)/7_0_start.spef: $(ECO_BUILD)/7_0_start_nets.txt

# STAGES
define eco_stage
$(ECO_BUILD)/$(1).odb: $(call stamp,eco/$(1).tcl $(ECO_SCRIPTS) $(CONSTRAINTS) $(ECO_BUILD)/$(2) $(ECO_START_FILES) $(3)) $(STAMPS)/settings/6_2_handoff.sha
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	$(eco_session) MODE=func $(BEHIND_TREE) STAGE=$(1) PREVIOUS=$(ECO_BUILD)/$(2) $(LAYOUT) -log $(ECO_LOG_DIR)/$(1).log eco/$(1).tcl > /dev/null 2>&1 || (tail -20 $(ECO_LOG_DIR)/$(1).log; exit 1)
endef

$(eval $(call eco_stage,7_2_eco_place,7_1_netlist_patch.odb,flow/legalize.tcl))
$(eval $(call eco_stage,7_3_eco_repair,7_2_eco_place.odb,flow/legalize.tcl $(ECO_BUILD)/7_0_start.spef))
$(eval $(call eco_stage,7_4_eco_route,7_3_eco_repair.odb))
$(eval $(call eco_stage,7_5_eco_finish,7_4_eco_route.odb,$(EXTRACTION)))

$(ECO_BUILD)/7_final.def $(ECO_BUILD)/7_final.v $(ECO_BUILD)/7_final.sdc: $(ECO_FINISH)

# GDS
$(ECO_BUILD)/7_final.gds: $(call stamp,$(ECO_FINISH) $(STREAM_SCRIPT))
	LAYOUT_ODB=$(ECO_FINISH) GDS_FILE=$@ $(LAYOUT) -log $(ECO_LOG_DIR)/7_final_gds.log $(STREAM_SCRIPT) > /dev/null 2>&1 || (tail -20 $(ECO_LOG_DIR)/7_final_gds.log; exit 1)

# HANDOFF
# The release's hand-off scripts, run on the ECO's database and written to a folder of its own
ECO_HANDOFF_FILES = $(patsubst $(HANDOFF)/%,$(ECO_HANDOFF)/%,$(HANDOFF_FILES))

$(ECO_HANDOFF)/$(DESIGN).lef: $(call stamp,flow/6_2_handoff.tcl flow/open_design.tcl $(EXTRACTION) $(CONSTRAINTS) $(VIEW_CONSTRAINTS) $(ECO_FINISH)) $(STAMPS)/settings/6_2_handoff.sha
	@mkdir -p $(ECO_LOG_DIR) $(ECO_HANDOFF)
	$(eco_session) MODE=func $(BEHIND_TREE) VIEW_CORNERS="$(VIEW_CORNERS)" STAGE=6_2_handoff PREVIOUS=$(ECO_FINISH) HANDOFF=$(ECO_HANDOFF) $(LAYOUT) -log $(ECO_LOG_DIR)/6_2_handoff.log flow/6_2_handoff.tcl > /dev/null 2>&1 || (tail -20 $(ECO_LOG_DIR)/6_2_handoff.log; exit 1)

$(ECO_HANDOFF)/$(DESIGN).v $(foreach mode,func shift,$(ECO_HANDOFF)/$(DESIGN)_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/$(DESIGN)_$(corner).spef): $(ECO_HANDOFF)/$(DESIGN).lef

$(ECO_HANDOFF)/$(DESIGN)_scan_chains.txt: $(ECO_HANDOFF)/$(DESIGN).v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< --order $@

$(ECO_HANDOFF)/$(DESIGN).gds: $(ECO_BUILD)/7_final.gds
	@mkdir -p $(ECO_HANDOFF)
	cp $< $@

eco_view_session = $(eco_session) VIEW_CORNER=$(1) VIEW_LIBERTY="$(VIEW_LIBERTY_$(1))" PREVIOUS=$(ECO_FINISH) HANDOFF=$(ECO_HANDOFF)
eco_view_inputs = $(call stamp,flow/$(1).tcl flow/open_view.tcl $(VIEW_CONSTRAINTS) $(ECO_FINISH) $(ECO_HANDOFF)/$(DESIGN)_$(2).spef) $(STAMPS)/settings/6_2_handoff.sha

define eco_view
$(ECO_HANDOFF)/$(DESIGN)_$(1).lib: $(call eco_view_inputs,6_3_timing_view,$(1))
	STAGE=6_3_timing_view $(call eco_view_session,$(1)) $(LAYOUT) -log $(ECO_LOG_DIR)/6_3_timing_view_$(1).log flow/6_3_timing_view.tcl > /dev/null 2>&1 || (tail -20 $(ECO_LOG_DIR)/6_3_timing_view_$(1).log; exit 1)

$(ECO_REPORT_DIR)/6_4_port_timing_$(1).txt: $(call eco_view_inputs,6_4_port_timing,$(1))
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	STAGE=6_4_port_timing $(call eco_view_session,$(1)) $(LAYOUT) -log $(ECO_LOG_DIR)/6_4_port_timing_$(1).log flow/6_4_port_timing.tcl > /dev/null 2>&1 || (tail -20 $(ECO_LOG_DIR)/6_4_port_timing_$(1).log; exit 1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view,$(corner))))

ECO_PORT_TIMING = $(foreach corner,$(VIEW_CORNERS),$(ECO_REPORT_DIR)/6_4_port_timing_$(corner).txt)

# CHANGES
# No start cell may move, change master or go, other than those that the patch removed or changed.
ECO_CHANGES_ARGS = --patched $(ECO_REPORT_DIR)/7_2_patched_cells.txt --rerouted $(ECO_REPORT_DIR)/7_4_rerouted_nets.txt

$(ECO_REPORT_DIR)/7_changes.txt: $(ECO_START) $(ECO_FINISH) scripts/eco_changes.py
	python3 scripts/eco_changes.py $(BUILD)/6_final.def $(ECO_BUILD)/7_final.def $(ECO_CHANGES_ARGS) > $@.new || (grep -v "^beside" $@.new; exit 1)
	mv $@.new $@

eco-changes: $(ECO_REPORT_DIR)/7_changes.txt

eco: $(ECO_BUILD)/design.json $(ECO_BUILD)/7_final.gds $(ECO_HANDOFF_FILES) $(ECO_PORT_TIMING) $(ECO_REPORT_DIR)/7_changes.txt

# VIEW CHECK
# The published checksums of release 1.2's views, written by eco-view-checksums from the release
# build and committed with it
ECO_VIEW_CHECKSUMS = runs/views_1_2.sha256
ECO_VIEW_CHECK_ARGS = $(subst $(VIEW_CHECKSUMS),$(ECO_VIEW_CHECKSUMS),$(subst $(REPORT_DIR)/,$(ECO_REPORT_DIR)/,$(subst $(HANDOFF)/,$(ECO_HANDOFF)/,$(VIEW_CHECK_ARGS))))

eco-view-checksums: $(ECO_HANDOFF_FILES)
	cd $(ECO_HANDOFF) && sha256sum $(notdir $(ECO_HANDOFF_FILES)) > $(abspath $(ECO_BUILD))/view_checksums.sha256

eco-check-views: $(ECO_HANDOFF_FILES) $(ECO_PORT_TIMING)
	python3 scripts/check_views.py $(ECO_VIEW_CHECK_ARGS)

# OWN CHECKS
# The release's own checks, run on the ECO's layout, netlist, sources and views, with the
# walk-gap figure and its bad case.
ECO_CHECKS_DIR = $(ECO_BUILD)/checks
ECO_OWN_LOG = $(ECO_REPORT_DIR)/own_checks.txt
eco_clock_check = CLOCK_CORNER=$(1) CLOCK_DEF=$(ECO_BUILD)/7_final.def CLOCK_LEFS="$(LEF_FILES)" CLOCK_LIBS="$(CLOCK_LIBERTY_$(1)) $(MACRO_LIBERTY)" \
  CLOCK_SDC=constraints/func.sdc CLOCK_SPEF=$(ECO_BUILD)/7_5_eco_finish.spef $(CLOCK_LIMITS_$(1)) timeout 900 $(CHECKER) scripts/clock_tree.tcl
eco_checks = CHECKS_DIR=$(ECO_CHECKS_DIR) SCAN_NETLIST=$(ECO_BUILD)/7_final.v XCHECK_SOURCE=$(ECO_SRC) WALK_GAP_SOURCE=$(ECO_SRC)

own-checks-eco: eco
	@mkdir -p $(ECO_REPORT_DIR)
	@rm -f $(ECO_OWN_LOG)
	@status=0; \
	python3 scripts/slvt_share.py $(ECO_BUILD)/7_final.v >> $(ECO_OWN_LOG) 2>&1 || status=1; \
	python3 scripts/outline.py $(ECO_BUILD)/7_final.def --lef $(LEF_FILES) --netlist $(ECO_BUILD)/1_synth.v >> $(ECO_OWN_LOG) 2>&1 || status=1; \
	$(call eco_clock_check,slow) >> $(ECO_OWN_LOG) 2>&1 || status=1; \
	$(call eco_clock_check,fast) >> $(ECO_OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(ECO_BUILD)/7_final.def CHECK_NETLIST=$(ECO_BUILD)/1_synth.v >> $(ECO_OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory scan-shift $(eco_checks) >> $(ECO_OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory xcheck $(eco_checks) >> $(ECO_OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist $(eco_checks) >> $(ECO_OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory walk-gap $(eco_checks) >> $(ECO_OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory walk-gap-bad $(eco_checks) >> $(ECO_OWN_LOG) 2>&1 || status=1; \
	$(MAKE) --no-print-directory eco-check-views >> $(ECO_OWN_LOG) 2>&1 || status=1; \
	grep -h "^FIGURE\|FAIL\|walk-gap-bad" $(ECO_OWN_LOG); exit $$status

# PICTURE
# doc/images/layout_1_2.png is generated by eco-picture and committed with eco/eco_picture.tcl: the
# ECO's final placement with its new cells in red, reduced to 640 pixels.
$(ECO_BUILD)/eco_cells.png: $(call stamp,eco/eco_picture.tcl $(ECO_FINISH) $(ECO_BUILD)/7_0_start_cells.txt)
	IMAGE=$@ LAYOUT_DEF=$(ECO_BUILD)/7_final.def START_CELLS=$(ECO_BUILD)/7_0_start_cells.txt $(VIEWER) -gui -log $(ECO_LOG_DIR)/eco_picture.log eco/eco_picture.tcl > /dev/null 2>&1 || (tail -20 $(ECO_LOG_DIR)/eco_picture.log; exit 1)

eco-picture: $(ECO_BUILD)/eco_cells.png
	convert $< -resize 640x -colors 64 doc/images/layout_1_2.png
