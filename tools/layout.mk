# Layout rules' command line: laypnr runs the Tcl stages of flow/, which keep to OpenROAD's commands

LAYPNR ?= laypnr
LAYOUT_RUN = $(LAYPNR) -exit -no_splash -threads $(THREADS)
