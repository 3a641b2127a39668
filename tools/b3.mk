# pte-b3 at 943 ps. gatesyn synthesizes B3's patched RTL, and the layout flow runs on laypnr with
# A0's outline, pins and grid, through tools.mk's own stages in a work folder of its own, as C0's
# does. The patched sources come from the project Makefile's b3-source. The functional ECO of B2's
# routed database that made B3 up to release 1.6 is kept in tools/b3_eco.mk, outside the build.

ifndef TOOLS_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

B3_PERIOD = 943
B3_SOURCE_DIR = $(PROJECT_DIR)/build/b3/source
B3_WORK = $(PROJECT_DIR)/build/b3
B3_RESULTS = $(B3_WORK)/results/asap7/pte/base
B3_LOGS = $(B3_WORK)/logs/asap7/pte/base
B3_RTL = $(shell python3 $(TOOLS_DIR)/rtl_files.py $(PROJECT_DIR)/designs/b3.json)
B3_SETTINGS = FLOW_WORK=$(B3_WORK) FLOW_CONFIG=$(PROJECT_DIR)/flow/b3.mk CLK_PERIOD=$(B3_PERIOD) \
	RTL_FILES="$(B3_RTL)"
B3_MAKE = $(MAKE) -f $(TOOLS_DIR)/tools.mk $(B3_SETTINGS)

# STAGES
# make b3-place, b3-cts and so on stop at a stage; make b3 goes to GDS and draws the picture.
# The stages run in a make of their own, which runs even under make -n (+) in the same dry-run mode.
B3_STAGES = synth floorplan place cts grt route finish check-floorplan place-timing path-classes
.PHONY: b3 b3-clean $(B3_STAGES:%=b3-%)
$(B3_STAGES:%=b3-%): b3-%: $(B3_SOURCE_DIR)/patched
	+$(B3_MAKE) $*

b3: b3-finish $(PROJECT_DIR)/doc/layout_b3.png

b3-clean:
	rm -rf $(B3_WORK)/results $(B3_WORK)/logs $(B3_WORK)/reports $(B3_WORK)/objects $(B3_WORK)/stamps \
		$(VIEWS)/b3

# PICTURES
$(PROJECT_DIR)/doc/layout_b3.png: $(B3_RESULTS)/6_final.def $(PROJECT_DIR)/flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=500 FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit $(PROJECT_DIR)/flow/picture.tcl > $(B3_LOGS)/picture.log 2>&1

$(PROJECT_DIR)/build/pictures/b3_%.png: $(B3_RESULTS)/%.def $(PROJECT_DIR)/flow/picture.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=500 $(if $(filter 3_place,$*),PICTURE_CONGESTION=1) \
		FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit $(PROJECT_DIR)/flow/picture.tcl > $(B3_LOGS)/picture_$*.log 2>&1
