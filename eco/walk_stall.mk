ECO_BUILD := $(dir $(BUILD))walk_stall
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOG_DIR := $(ECO_BUILD)/logs
ECO_REPORT_DIR := $(ECO_BUILD)/reports
ECO_PATCH := eco/walk_stall.patch
ECO_COPIED := rtl tb tests model design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-frozen-except eco-src eco-synth eco-compare eco-patch eco-equiv eco-equiv-flow eco-equiv-bad

eco-synth: $(ECO_BUILD)/1_synth.v
eco-compare: $(ECO_BUILD)/netlist_patch.tcl
eco-patch: $(ECO_BUILD)/7_1_netlist_patch.odb

# ECO STAMPS
eco_stamp = $(addprefix $(ECO_STAMPS)/,$(addsuffix .sha,$(1)))

$(ECO_STAMPS)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED SOURCES
# The tree is copied whole and patched, so the ECO's RTL and bench never touch the release files.
$(ECO_SRC)/.patched: $(call eco_stamp,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/.patched ;

# The ECO's sign-off configuration reads a design file whose sources are those of the copy.
$(ECO_BUILD)/design.json: $(ECO_SRC)/.patched scripts/relocate_design.py
	python3 scripts/relocate_design.py $(ECO_SRC)/design.json --root $(ECO_SRC) -o $@

eco-src: $(ECO_BUILD)/design.json

# Written by the release's finish stage
$(BUILD)/6_final.v $(BUILD)/6_final.def: $(BUILD)/6_1_finish.odb

# SYNTHESIS
# The release command and script, run on the patched RTL into the ECO folder.
$(ECO_BUILD)/1_synth.v: private BUILD = $(ECO_BUILD)
$(ECO_BUILD)/1_synth.v: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_BUILD)/1_synth.v: $(call eco_stamp,$(ECO_RTL_FILES) tools/synth.tcl $(CONSTRAINTS))
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	SYNTH_NETLIST=$@ $(SYNTHESIZE) > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; exit 1)

# COMPARE
# The two synthesized netlists give the changed points. The cones are matched against the layout's
# own netlist, because repair has remapped gates there since synthesis.
ECO_COMPARE = python3 scripts/netlist_patch.py $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v --layout $(BUILD)/6_final.v \
  --lef $(CELL_LEF) $(MACRO_LEF) --liberty $(SYNTH_LIBERTY)

$(ECO_BUILD)/netlist_patch.tcl: $(call eco_stamp,scripts/netlist_patch.py scripts/netlist.py $(ECO_BUILD)/1_synth.v) \
  $(call stamp,$(BUILD)/1_synth.v $(BUILD)/6_final.v)
	@mkdir -p $(ECO_REPORT_DIR)
	$(ECO_COMPARE) --patch $@ --report $(ECO_REPORT_DIR)/netlist_compare.txt

# NETLIST PATCH
# The patch goes onto the routed release database and writes its own database and netlist.
eco_patch_stage = MODE=func $(BEHIND_TREE) STAGE=7_1_netlist_patch PREVIOUS=$(BUILD)/6_1_finish.odb \
  BUILD=$(1) LOG_DIR=$(1)/logs REPORT_DIR=$(1)/reports NETLIST_PATCH=$(2) START_SPEF=$(ECO_BUILD)/7_0_start.spef \
  $(LAYOUT) -log $(1)/logs/7_1_netlist_patch.log eco/7_1_netlist_patch.tcl > /dev/null 2>&1 \
  || (tail -20 $(1)/logs/7_1_netlist_patch.log; exit 1)

$(ECO_BUILD)/7_1_netlist_patch.odb: $(call eco_stamp,eco/7_1_netlist_patch.tcl eco/settings.tcl flow/open_design.tcl flow/settings.tcl \
  $(CONSTRAINTS) $(ECO_BUILD)/netlist_patch.tcl $(ECO_BUILD)/7_0_start.spef) $(call stamp,$(BUILD)/6_1_finish.odb)
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	$(call eco_patch_stage,$(ECO_BUILD),$(ECO_BUILD)/netlist_patch.tcl)

$(ECO_BUILD)/7_1_netlist_patch.v: $(ECO_BUILD)/7_1_netlist_patch.odb

# EQUIVALENCE
# The patched netlist is checked against the patched RTL before any placement step, by the
# sign-off command's equivalence check on the patch stage's DEF. The flow's own job could not
# pair the registers behind the clock tree's gate copies, on release 1.1's routed netlist too,
# and ended without an answer (runs/walk_stall_netlist_patch.rst); it stays as eco-equiv-flow.
ECO_CONFIG = signoff/$(DESIGN)_walk_stall.toml
eco_signoff_equiv = $(SIGNOFF) run $(ECO_CONFIG) --only equiv -D final=$(1)/7_1_netlist_patch --out $(2)

$(ECO_BUILD)/7_1_netlist_patch.v $(ECO_BUILD)/7_1_netlist_patch.def: $(ECO_BUILD)/7_1_netlist_patch.odb

eco-equiv: $(ECO_BUILD)/7_1_netlist_patch.def $(ECO_BUILD)/design.json
	$(call eco_signoff_equiv,$(ECO_BUILD),$(ECO_BUILD)/equiv_before_placement)

eco_equivalence = EQUIV_RESET="rst_n: 0" EQUIV_CLONED_GATES=allow SYNTH_STAGES=$(ECO_BUILD)/1_synth_stages RTL_FILES="$(ECO_RTL_FILES)" bash tools/equiv.sh $(1) $(2)

eco-equiv-flow: $(ECO_BUILD)/7_1_netlist_patch.v $(ECO_RTL_FILES)
	$(call eco_equivalence,$<,$(ECO_BUILD)/equiv)

# The same patch without the enable of the first event FIFO entry's clock gate must fail the check.
ECO_LEFT_OUT = clock gate event_fifo.entry[0].gate.icg/ENA
ECO_NEGATIVE = $(ECO_BUILD)/negative

$(ECO_NEGATIVE)/netlist_patch.tcl: $(ECO_BUILD)/netlist_patch.tcl
	@mkdir -p $(ECO_NEGATIVE)/reports $(ECO_NEGATIVE)/logs
	$(ECO_COMPARE) --skip "$(ECO_LEFT_OUT)" --patch $@ --report $(ECO_NEGATIVE)/reports/netlist_compare.txt

$(ECO_NEGATIVE)/7_1_netlist_patch.def: $(ECO_NEGATIVE)/netlist_patch.tcl $(ECO_BUILD)/7_1_netlist_patch.odb
	$(call eco_patch_stage,$(ECO_NEGATIVE),$<)

eco-equiv-bad: $(ECO_NEGATIVE)/7_1_netlist_patch.def $(ECO_BUILD)/design.json
	@status=0; $(call eco_signoff_equiv,$(ECO_NEGATIVE),$(ECO_NEGATIVE)/equiv_signoff) > $(ECO_NEGATIVE)/equiv_signoff.log 2>&1 || status=$$?; \
	grep -q "^FAIL  equiv" $(ECO_NEGATIVE)/equiv_signoff.log && status=1; tail -3 $(ECO_NEGATIVE)/equiv_signoff.log; \
	if [ $$status -eq 1 ]; then echo "equivalence fails without $(ECO_LEFT_OUT), as it must"; \
	else echo "equivalence did not fail without $(ECO_LEFT_OUT)"; exit 1; fi

# FROZEN EXCEPTIONS
# The [frozen] except list of the ECO's sign-off configuration is written from the patch's
# record: the start cells that the patch removed, and its new flops, which join the clock tree.
eco-frozen-except: $(ECO_BUILD)/7_1_netlist_patch.odb
	@{ awk '$$1 == "added" && $$3 ~ /^SDF/ { print $$2 }' $(ECO_REPORT_DIR)/7_1_netlist_patch.txt | tr -d '\\' | sed 's/[[$$].*/*/' | sort -u; \
	  awk '$$1 == "removed" { print $$2 }' $(ECO_REPORT_DIR)/7_1_netlist_patch.txt | sort; } | sed 's/.*/"&"/' | paste -sd, | sed 's/,/, /g; s/^/except = [/; s/$$/]/'
