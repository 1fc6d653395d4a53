# Layout rules' command line: laypnr runs the Tcl stages of flow/, which keep to OpenROAD's commands

LAYPNR ?= laypnr
LAYOUT_SETTINGS := tools/layout_settings.tcl
LAYOUT_RUN = FLOW_TOOL_SETTINGS=$(LAYOUT_SETTINGS) $(LAYPNR) -exit -no_splash -threads $(THREADS)
