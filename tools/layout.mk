# Place and route: laypnr runs the flow/ stages, the open OpenROAD draws
# the pictures and runs the floorplan check

LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/minium_dbe.v
LAYOUT_SDC ?= constraints/func.sdc
FLOORPLAN_SCRIPTS := $(addprefix flow/,settings.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl report.tcl)
PLACE_SCRIPTS := $(addprefix flow/,settings.tcl place.tcl scan_stitch.tcl report.tcl)
CTS_SCRIPTS := $(addprefix flow/,settings.tcl cts.tcl report.tcl)
ROUTE_SCRIPTS := $(addprefix flow/,settings.tcl route.tcl report.tcl)

# The skew bound is an option of laypnr's tree builder, which otherwise
# spends skew on timing
CTS_ARGS ?= -max_skew 60

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC CTS_ARGS

.PHONY: floorplan place cts route check_floorplan

floorplan: $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_DIR)/2_floorplan.png

place: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.png

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(FLOORPLAN_SCRIPTS)
	mkdir -p $(LAYOUT_DIR)
	$(LAYPNR) -exit flow/floorplan.tcl > $(LAYOUT_DIR)/2_floorplan.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/2_floorplan.log; exit 1)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_SDC) $(PLACE_SCRIPTS)
	$(LAYPNR) -exit flow/place.tcl > $(LAYOUT_DIR)/3_place.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/3_place.log; exit 1)

cts: $(LAYOUT_DIR)/4_cts.odb

route: $(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.png

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_SDC) $(CTS_SCRIPTS)
	$(LAYPNR) -exit flow/cts.tcl > $(LAYOUT_DIR)/4_cts.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/4_cts.log; exit 1)

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_SDC) $(ROUTE_SCRIPTS)
	$(LAYPNR) -exit flow/route.tcl > $(LAYOUT_DIR)/5_route.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/5_route.log; exit 1)

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/$*.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/$*_picture.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/$*_picture.log; exit 1)

check_floorplan: $(LAYOUT_DIR)/3_place.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(LAYOUT_DIR)/3_place.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
