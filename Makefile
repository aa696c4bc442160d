# minium_dbe: synthesis, layout and checks. tools/README.rst names the tool behind each step.

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP := minium_dbe
BUILD := build
CONFIG := signoff/$(TOP).toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Slow corner (SS, 0.63 V, 100 C). LVT comes first because it gives the flops.
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY := $(foreach vt,LVT RVT SLVT, \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
export SLOW_LIBERTY

LAYOUT_DIR := $(BUILD)/layout
PLACED_DEF := $(LAYOUT_DIR)/3_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/3_place.v

include tools/synth.mk
include tools/layout.mk
include tools/checks.mk

.PHONY: check early ci model signoff

# Sign-off checks. Since RTL freeze the coverage of the bench is one of them.
check:
	signoff run $(CONFIG) --only lock,design,bench,coverage

$(PLACED_DEF): $(LAYOUT_DIR)/3_place.odb ;

$(PLACED_NETLIST): $(PLACED_DEF) scripts/placed_netlist.tcl flow/settings.tcl
	NETLIST_DEF=$(PLACED_DEF) NETLIST_OUT=$@ \
	  openroad -no_init -no_splash -exit scripts/placed_netlist.tcl > $(LAYOUT_DIR)/3_place_netlist.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/3_place_netlist.log; exit 1; }

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF)

ci: check place equivalence early check_floorplan

# Hand-off views read back with the open tools. The views are not made
# here, so that a missing one fails the check instead of being rebuilt.
# Every step runs, because the later ones only need the lists of the
# abstract step, and the target fails if any step did.
VIEWS_OUT ?= $(BUILD)/views
VIEWS_RUN ?= this run
VIEWS_ENV = VIEWS_DIR=$(HANDOFF_DIR) VIEWS_OUT=$(VIEWS_OUT) VIEWS_RUN="$(VIEWS_RUN)"

define read_views
	$(VIEWS_ENV) $(2) > $(VIEWS_OUT)/$(1).log 2>&1 || touch $(VIEWS_OUT)/failed
	@grep -h '^FAIL\|^views\|^Error' $(VIEWS_OUT)/$(1).log || echo "views $(1): no verdict, see $(VIEWS_OUT)/$(1).log"
endef

.PHONY: check_views
check_views:
	mkdir -p $(VIEWS_OUT)
	rm -f $(VIEWS_OUT)/failed
	$(call read_views,abstract,openroad -no_init -no_splash -exit scripts/read_views.tcl)
	$(call read_views,liberty,VIEWS_STEP=liberty sta -no_init -no_splash -threads 2 -exit scripts/read_views.tcl)
	$(call read_views,gds,$(KLAYOUT_PYTHON) scripts/read_views.py)
	$(call read_views,timing,VIEWS_STEP=timing sta -no_init -no_splash -threads 2 -exit scripts/read_views.tcl)
	@test ! -f $(VIEWS_OUT)/failed || { echo "hand-off views: a step failed"; exit 1; }

# Own checks, outside CI. Each prints its verdict, and -k lets every one run.
.PHONY: own-checks
own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) hand-mutants

# Own mutants of dbe_lane_rx and dbe_retire_scanner, beside the sign-off
# mutant check, with the two dropped resets R007 and R057 that it follows
.PHONY: hand-mutants
hand-mutants:
	$(call run_check,hand_mutants,$(CHECKS_DIR)/hand_mutants.log,\
	  python3 scripts/hand_mutants.py --jobs 4 --threads 8 tests/mutants/hand_mutants.txt $(CHECKS_DIR)/hand_mutants)

# Sign-off of the whole flow, from synthesis to GDS. The own checks and the
# sign-off run both go ahead, and the target fails if either does. The
# sign-off command stays off the line of the nested make, which runs even
# under make -n.
SIGNOFF_FLAGS ?=
OWN_CHECKS_FAILED := $(BUILD)/own_checks.failed

signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	rm -f $(OWN_CHECKS_FAILED)
	$(MAKE) --no-print-directory own-checks || touch $(OWN_CHECKS_FAILED)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)
	@test ! -f $(OWN_CHECKS_FAILED) || { echo "own checks failed"; exit 1; }

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi
