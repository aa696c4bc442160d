# Synthesis with gatesyn, equivalence with eqcheck

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := design.json $(RTL_FILES) constraints/func.sdc constraints/shift.sdc \
                tools/synth.tcl tools/synth.mk scripts/check_sdc.tcl scripts/unit_cells.py

EQCHECK_DIR := $(BUILD)/eqcheck

.PHONY: synth equivalence eqcheck eqcheck-synth eqcheck-placed FORCE

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@scripts/stamp.sh $@ $(SYNTH_INPUTS)

# An SDC line that gatesyn can't run (SDC-002) or a register that no clock reaches (SDC-003)
# is only a warning there, so the log is searched for both. The netlist is then held to
# both modes' constraints in OpenSTA, with scan_en free in shift mode (see the script).
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	gatesyn tools/synth.tcl $(SYNTH_DIR)/files.f constraints/func.sdc $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-04[0-2]\]' $(SYNTH_DIR)/synth.log
	! grep -E '\[SDC-00[23]\]' $(SYNTH_DIR)/synth.log
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
	  -o $(SYNTH_DIR)/reference_scan.v $(RTL_FILES) > $(SYNTH_DIR)/reference_scan.log 2>&1
	CHECK_NETLIST=$@ CHECK_SDC=constraints/func.sdc CHECK_TOP=$(TOP) \
	  sta -no_init -exit scripts/check_sdc.tcl > $(SYNTH_DIR)/sdc_func.log 2>&1 \
	  || { grep -v '^Warning 1[12]' $(SYNTH_DIR)/sdc_func.log | tail -30; exit 1; }
	CHECK_NETLIST=$@ CHECK_SDC=constraints/shift.sdc CHECK_TOP=$(TOP) CHECK_FREE=scan_en \
	  sta -no_init -exit scripts/check_sdc.tcl > $(SYNTH_DIR)/sdc_shift.log 2>&1 \
	  || { grep -v '^Warning 1[12]' $(SYNTH_DIR)/sdc_shift.log | tail -30; exit 1; }
	python3 scripts/unit_cells.py $(SYNTH_DIR)/$(TOP).json $(SYNTH_DIR)/cell_usage.txt $(SYNTH_DIR)/unit_cells.tsv
	cat $(SYNTH_DIR)/unit_cells.tsv

equivalence: eqcheck-synth eqcheck-placed

eqcheck: equivalence

eqcheck-synth: $(EQCHECK_DIR)/synth/passed

$(EQCHECK_DIR)/synth/inputs.sha256: $(SYNTH_NETLIST) FORCE
	@scripts/stamp.sh $@ $(SYNTH_NETLIST) $(SYNTH_DIR)/reference.v tools/eqcheck/run.sh

$(EQCHECK_DIR)/synth/passed: $(EQCHECK_DIR)/synth/inputs.sha256
	rm -f $@
	tools/eqcheck/run.sh $(@D) $(SYNTH_DIR)/reference.v $(SYNTH_NETLIST) $(SYNTH_DIR)/stages
	touch $@

# The RTL against the RTL of the freeze, for a recode after it; outside CI, since it reads the
# history of the repository
FREEZE_COMMIT ?= c0834b7

.PHONY: eqcheck-freeze

eqcheck-freeze: $(SYNTH_NETLIST)
	tools/eqcheck/freeze.sh $(EQCHECK_DIR)/freeze $(FREEZE_COMMIT) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages

# The placed netlist has the scan chains, so scan_en is held at 0 and scan_out is compared nowhere.
eqcheck-placed: $(EQCHECK_DIR)/placed/passed

$(EQCHECK_DIR)/placed/inputs.sha256: $(PLACED_NETLIST) FORCE
	@scripts/stamp.sh $@ $(PLACED_NETLIST) $(SYNTH_DIR)/reference_scan.v tools/eqcheck/run.sh

$(EQCHECK_DIR)/placed/passed: $(EQCHECK_DIR)/placed/inputs.sha256
	rm -f $@
	tools/eqcheck/run.sh $(@D) $(SYNTH_DIR)/reference_scan.v $(PLACED_NETLIST) $(SYNTH_DIR)/stages scan
	touch $@
