# Place and route: laypnr runs the flow/ stages, the open OpenROAD draws
# the pictures and runs the floorplan check, KLayout merges the GDS

LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_DIR ?= build/layout
HANDOFF_DIR ?= build/handoff
LAYOUT_NETLIST ?= build/synth/minium_dbe.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_SHIFT_SDC ?= constraints/shift.sdc
FLOORPLAN_SCRIPTS := $(addprefix flow/,settings.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl report.tcl)
PLACE_SCRIPTS := $(addprefix flow/,settings.tcl place.tcl scan_stitch.tcl report.tcl)
CTS_SCRIPTS := $(addprefix flow/,settings.tcl cts.tcl report.tcl)
ROUTE_SCRIPTS := $(addprefix flow/,settings.tcl route.tcl report.tcl)
FINISH_SCRIPTS := $(addprefix flow/,settings.tcl finish.tcl report.tcl)

FINAL_DB := $(LAYOUT_DIR)/6_final.odb
FINAL_DEF := $(LAYOUT_DIR)/$(TOP).def
FINAL_NETLIST := $(LAYOUT_DIR)/$(TOP).v
FINAL_SPEF := $(LAYOUT_DIR)/$(TOP).spef
FINAL_LEF := $(LAYOUT_DIR)/$(TOP).lef
FINAL_GDS := $(LAYOUT_DIR)/$(TOP).gds
HANDOFF_CORNERS := ss tt ff

# The skew bound is an option of laypnr's tree builder, which otherwise
# spends skew on timing
CTS_ARGS ?= -max_skew 60

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_SHIFT_SDC CTS_ARGS

.PHONY: floorplan place cts route finish gds handoff check_floorplan

floorplan: $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_DIR)/2_floorplan.png

place: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.png

cts: $(LAYOUT_DIR)/4_cts.odb

route: $(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.png

finish: $(FINAL_DB) $(FINAL_GDS)

gds: $(FINAL_GDS)

# Content stamps
# Each stage depends on the SHA-256 sums of its inputs, which stamp.sh
# rewrites only when they change, so a stage is redone for new content
# and never for a new date alone.
$(LAYOUT_DIR)/2_floorplan.sha256: $(LAYOUT_NETLIST) FORCE
	@scripts/stamp.sh $@ $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(FLOORPLAN_SCRIPTS)

$(LAYOUT_DIR)/3_place.sha256: $(LAYOUT_DIR)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_SDC) $(PLACE_SCRIPTS)

$(LAYOUT_DIR)/4_cts.sha256: $(LAYOUT_DIR)/3_place.odb FORCE
	@scripts/stamp.sh $@ $(LAYOUT_DIR)/3_place.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(CTS_SCRIPTS)

$(LAYOUT_DIR)/5_route.sha256: $(LAYOUT_DIR)/4_cts.odb FORCE
	@scripts/stamp.sh $@ $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(ROUTE_SCRIPTS)

$(LAYOUT_DIR)/6_final.sha256: $(LAYOUT_DIR)/5_route.odb FORCE
	@scripts/stamp.sh $@ $(LAYOUT_DIR)/5_route.odb $(LAYOUT_SDC) $(FINISH_SCRIPTS)

$(LAYOUT_DIR)/gds.sha256: $(FINAL_DEF) FORCE
	@scripts/stamp.sh $@ $(FINAL_DEF) flow/gds.py

# Stages
$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/2_floorplan.sha256
	mkdir -p $(LAYOUT_DIR)
	$(LAYPNR) -exit flow/floorplan.tcl > $(LAYOUT_DIR)/2_floorplan.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/2_floorplan.log; exit 1)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.sha256
	$(LAYPNR) -exit flow/place.tcl > $(LAYOUT_DIR)/3_place.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/3_place.log; exit 1)

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.sha256
	$(LAYPNR) -exit flow/cts.tcl > $(LAYOUT_DIR)/4_cts.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/4_cts.log; exit 1)

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.sha256
	$(LAYPNR) -exit flow/route.tcl > $(LAYOUT_DIR)/5_route.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/5_route.log; exit 1)

# The final stage writes the database, DEF, netlist, SPEF and LEF abstract
# together, so the others are made with it.
$(FINAL_DB): $(LAYOUT_DIR)/6_final.sha256
	$(LAYPNR) -exit flow/finish.tcl > $(LAYOUT_DIR)/6_final.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/6_final.log; exit 1)

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_LEF): $(FINAL_DB) ;

$(FINAL_GDS): $(LAYOUT_DIR)/gds.sha256
	$(KLAYOUT_PYTHON) flow/gds.py $(FINAL_DEF) $@ > $(LAYOUT_DIR)/gds.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/gds.log; exit 1)

# Pictures
$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/$*.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/$*_picture.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/$*_picture.log; exit 1)

check_floorplan: $(LAYOUT_DIR)/3_place.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(LAYOUT_DIR)/3_place.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Hand-off views
# One laypnr session per corner, because with several corners loaded the
# fast view took the slow clock-to-output.
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v .spef _func.sdc _shift.sdc) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

handoff: $(HANDOFF_FILES)

$(LAYOUT_DIR)/views.sha256: $(FINAL_DB) FORCE
	@scripts/stamp.sh $@ $(FINAL_DB) $(FINAL_SPEF) $(LAYOUT_SDC) $(FINISH_SCRIPTS)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(LAYOUT_DIR)/views.sha256
	FINISH_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(LAYPNR) -exit flow/finish.tcl > $(LAYOUT_DIR)/views_$*.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/views_$*.log; exit 1)

$(HANDOFF_DIR)/$(TOP).%: $(LAYOUT_DIR)/$(TOP).%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@
