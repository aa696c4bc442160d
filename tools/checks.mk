# Own checks: laypnr for the layout timing and the netlist, poppy for the simulations

POPPY ?= poppy
POPPY_FLAGS := --threads 2 --build-threads 2

CHECKS_DIR := $(BUILD)/checks
CHECK_DEF ?= $(LAYOUT_DIR)/$(TOP).def
CHECK_DB ?= $(CHECK_DEF)
CHECK_SPEF ?=
CHECK_NETLIST ?= $(CHECKS_DIR)/$(TOP).v
CHECK_SEED ?= 1

MACRO_MODELS := macros/fakeram_256x64.v macros/fakeregfile_128x64.v
CELL_MODELS := $(CHECKS_DIR)/cells/cells.f
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LATENCY_RUNS := workload skew

OWN_CHECKS := gray-spread clock-report slvt-share scan-shift reset-xcheck reset-xcheck-netlist latency-figures

.PHONY: $(OWN_CHECKS)

# $(call run_check,NAME,LOG,COMMAND) runs COMMAND into LOG and prints the line
# "NAME: PASS ..." or "NAME: FAIL ..." from it. A run without that line fails.
define run_check
mkdir -p $(CHECKS_DIR)
status=0; $(3) > $(2) 2>&1 || status=$$?; \
  verdict=$$(grep -E '(^|: )$(1): (PASS|FAIL)' $(2) | tail -1 | sed -E 's/^.*($(1): (PASS|FAIL))/\1/' || true); \
  if [ -z "$$verdict" ]; then tail -20 $(2); echo "$(1): FAIL no verdict in $(2)"; exit 1; fi; \
  echo "$$verdict"; \
  case "$$verdict" in *": PASS"*) exit $$status ;; *) exit 1 ;; esac
endef

# Inputs
$(CHECKS_DIR)/$(TOP).v: $(wildcard $(CHECK_DEF)) scripts/placed_netlist.tcl
	@test -f $(CHECK_DEF) || { echo "netlist: FAIL no layout $(CHECK_DEF)"; exit 1; }
	mkdir -p $(@D)
	NETLIST_DEF=$(CHECK_DEF) NETLIST_OUT=$@ $(LAYPNR) -no_init -no_splash -exit scripts/placed_netlist.tcl \
	  > $(CHECKS_DIR)/netlist.log 2>&1 || { tail -20 $(CHECKS_DIR)/netlist.log; exit 1; }

$(CELL_MODELS): scripts/kit_cell_models.sh
	scripts/kit_cell_models.sh $(@D)

# Layout timing
gray-spread:
	$(call run_check,gray_spread,$(CHECKS_DIR)/gray_spread.log,\
	  CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_OUT=$(CHECKS_DIR) \
	  $(LAYPNR) -no_init -no_splash -exit scripts/gray_spread.tcl)

clock-report:
	$(call run_check,clock_report,$(CHECKS_DIR)/clock_report.log,\
	  CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_OUT=$(CHECKS_DIR) \
	  $(LAYPNR) -no_init -no_splash -exit scripts/clock_report.tcl)

# Netlist
slvt-share: $(CHECK_NETLIST)
	$(call run_check,slvt_share,$(CHECKS_DIR)/slvt_share.log,python3 scripts/slvt_share.py $(CHECK_NETLIST))

scan-shift: $(CHECK_NETLIST) $(CELL_MODELS)
	$(call run_check,scan_chains,$(CHECKS_DIR)/scan_chains.log,\
	  python3 scripts/scan_chains.py $(CHECK_NETLIST) $(CHECKS_DIR)/chains.f)
	$(call run_check,scan_shift,$(CHECKS_DIR)/scan_shift.log,\
	  $(POPPY) sim -f $(CELL_MODELS) -f $(CHECKS_DIR)/chains.f $(CHECK_NETLIST) $(MACRO_MODELS) \
	  tb/scan_shift_tb.sv --top scan_shift_tb --seed $(CHECK_SEED) +seed=$(CHECK_SEED) -nospecify $(POPPY_FLAGS))

# Simulation in four states
reset-xcheck: $(CELL_MODELS)
	$(call run_check,reset_xcheck,$(CHECKS_DIR)/reset_xcheck_rtl.log,\
	  $(POPPY) sim -f $(CELL_MODELS) $(RTL_FILES) $(MACRO_MODELS) tb/reset_xcheck_tb.sv \
	  --top reset_xcheck_tb $(POPPY_FLAGS))

reset-xcheck-netlist: $(CHECK_NETLIST) $(CELL_MODELS)
	$(call run_check,reset_xcheck,$(CHECKS_DIR)/reset_xcheck_netlist.log,\
	  $(POPPY) sim -f $(CELL_MODELS) $(CHECK_NETLIST) $(MACRO_MODELS) tb/reset_xcheck_tb.sv \
	  --top reset_xcheck_tb -nospecify $(POPPY_FLAGS))

# Latency probe, built in Verilator around the unchanged testbench. The error
# limit lets a failing testbench run to its end, so the probe still reports what
# it saw. A failed run is not an error here, and the judge fails on any figure
# that is missing.
VERILATOR ?= verilator
PROBE_DIR := $(CHECKS_DIR)/latency_probe
PROBE_FILES := $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) tb/latency_probe.sv
PROBE_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +incdir+tb

latency-figures: $(CELL_MODELS)
	rm -rf $(PROBE_DIR)
	mkdir -p $(PROBE_DIR)
	$(VERILATOR) $(PROBE_FLAGS) --top-module latency_probe --Mdir $(PROBE_DIR)/obj -o probe \
	  -f $(CELL_MODELS) $(PROBE_FILES) > $(PROBE_DIR)/build.log 2>&1 \
	  || { tail -20 $(PROBE_DIR)/build.log; echo "latency_figures: FAIL the probe did not build"; exit 1; }
	$(foreach test,$(LATENCY_RUNS),$(PROBE_DIR)/obj/probe +test=$(test) +seed=$(CHECK_SEED) +period_ns=1 +verilator+error+limit+100000 \
	  > $(PROBE_DIR)/$(test).log 2>&1 || true;)
	$(call run_check,latency_figures,$(CHECKS_DIR)/latency_figures.log,\
	  python3 scripts/latency_figures.py $(foreach test,$(LATENCY_RUNS),$(PROBE_DIR)/$(test).log))
