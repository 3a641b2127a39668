# pte-c0, the faster grade. gatesyn synthesizes B1's patched RTL at 869 ps, and the layout flow runs
# on laypnr with A0's outline, pins and grid, through tools.mk's own stages in a work folder of its
# own. The patched sources come from the project Makefile's b1-source.

ifndef TOOLS_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

C0_PERIOD = 869
C0_WORK = $(PROJECT_DIR)/build/c0
C0_RESULTS = $(C0_WORK)/results/asap7/pte/base
C0_LOGS = $(C0_WORK)/logs/asap7/pte/base
C0_RTL = $(shell python3 $(TOOLS_DIR)/rtl_files.py $(PROJECT_DIR)/designs/c0.json)
C0_SETTINGS = FLOW_WORK=$(C0_WORK) FLOW_CONFIG=$(PROJECT_DIR)/flow/c0.mk CLK_PERIOD=$(C0_PERIOD) \
	RTL_FILES="$(C0_RTL)"
C0_MAKE = $(MAKE) -f $(TOOLS_DIR)/tools.mk $(C0_SETTINGS)

# STAGES
# make c0-place, c0-cts and so on stop at a stage; make c0 goes to GDS and draws the picture.
# The stages run in a make of their own, which runs even under make -n (+) in the same dry-run mode.
C0_STAGES = synth floorplan place cts grt route finish check-floorplan place-timing path-classes
.PHONY: c0 c0-clean $(C0_STAGES:%=c0-%)
$(C0_STAGES:%=c0-%): c0-%: $(B1_SOURCE_DIR)/patched
	+$(C0_MAKE) $*

c0: c0-finish $(PROJECT_DIR)/doc/layout_c0.png

c0-clean:
	rm -rf $(C0_WORK) $(VIEWS)/c0

# PICTURES
$(PROJECT_DIR)/doc/layout_c0.png: $(C0_RESULTS)/6_final.def $(PROJECT_DIR)/flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=500 FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit $(PROJECT_DIR)/flow/picture.tcl > $(C0_LOGS)/picture.log 2>&1

$(PROJECT_DIR)/build/pictures/c0_%.png: $(C0_RESULTS)/%.def $(PROJECT_DIR)/flow/picture.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=500 $(if $(filter 3_place,$*),PICTURE_CONGESTION=1) \
		FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit $(PROJECT_DIR)/flow/picture.tcl > $(C0_LOGS)/picture_$*.log 2>&1
