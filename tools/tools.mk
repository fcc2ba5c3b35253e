# TOOL COMMANDS
THREADS ?= 8
HOOK_DIR = tools/hooks

SYNTH_STAGES = $(BUILD)/1_synth_stages
SYNTHESIZE = SYNTH_STAGES=$(SYNTH_STAGES) gatesyn --run-record $(LOG_DIR)/1_synth.record.json tools/synth.tcl
LAYOUT = laypnr -no_init -no_splash -exit -threads $(THREADS)
CHECKER = openroad -no_init -no_splash -exit -threads $(THREADS)
EXTRACTOR = openroad -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF = signoff
EQUIVALENCE = SYNTH_STAGES=$(SYNTH_STAGES) bash tools/equiv.sh
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)
STREAM_SCRIPT = tools/stream_gds.tcl
STREAM = LAYOUT_ODB=$(BUILD)/6_1_finish.odb GDS_FILE=$(BUILD)/6_final.gds $(LAYOUT) -log $(LOG_DIR)/6_final_gds.log $(STREAM_SCRIPT)
