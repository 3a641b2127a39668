# pte-rect, the rectangular derivative. gatesyn synthesizes B1's patched RTL at B0's period, and
# the layout flow runs on laypnr with the rectangle's settings, through tools.mk's own stages in a
# work folder of its own. The patched sources come from the project Makefile's b1-source.

ifndef TOOLS_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

RECT_PERIOD = 943
RECT_WORK = $(PROJECT_DIR)/build/rect
RECT_RESULTS = $(RECT_WORK)/results/asap7/pte/base
RECT_LOGS = $(RECT_WORK)/logs/asap7/pte/base
RECT_RTL = $(shell python3 $(TOOLS_DIR)/rtl_files.py $(PROJECT_DIR)/designs/rect.json)
RECT_SETTINGS = FLOW_WORK=$(RECT_WORK) FLOW_CONFIG=$(PROJECT_DIR)/flow/rect.mk CLK_PERIOD=$(RECT_PERIOD) \
	FLOORPLAN_HOOKS="$(PROJECT_DIR)/flow/rect_pins.tcl $(PROJECT_DIR)/flow/rect_macros.tcl" \
	RTL_FILES="$(RECT_RTL)"
RECT_MAKE = $(MAKE) -f $(TOOLS_DIR)/tools.mk $(RECT_SETTINGS)

# STAGES
# make rect-place, rect-cts and so on stop at a stage; make rect goes to GDS and draws the picture.
# The stages run in a make of their own, which runs even under make -n (+) in the same dry-run mode.
RECT_STAGES = synth floorplan place cts grt route finish check-floorplan place-timing
.PHONY: rect rect-clean $(RECT_STAGES:%=rect-%)
$(RECT_STAGES:%=rect-%): rect-%: $(B1_SOURCE_DIR)/patched
	+$(RECT_MAKE) $*

rect: rect-finish $(PROJECT_DIR)/doc/layout_rect.png

rect-clean:
	rm -rf $(RECT_WORK) $(VIEWS)/rect

# PICTURES
$(PROJECT_DIR)/doc/layout_rect.png: $(RECT_RESULTS)/6_final.def $(PROJECT_DIR)/flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=500 FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit $(PROJECT_DIR)/flow/picture.tcl > $(RECT_LOGS)/picture.log 2>&1

$(PROJECT_DIR)/build/pictures/rect_%.png: $(RECT_RESULTS)/%.def $(PROJECT_DIR)/flow/picture.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=500 $(if $(filter 3_place,$*),PICTURE_CONGESTION=1) \
		FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit $(PROJECT_DIR)/flow/picture.tcl > $(RECT_LOGS)/picture_$*.log 2>&1
