# TOOL COMMANDS
THREADS ?= 8
HOOK_DIR = tools/hooks

SYNTHESIZE = gatesyn --run-record $(LOG_DIR)/1_synth.record.json tools/synth.tcl
LAYOUT = laypnr -no_init -no_splash -exit -threads $(THREADS)
CHECKER = openroad -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF = signoff
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)
