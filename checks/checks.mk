# Project checks beyond sign-off

CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 2
CHECKS_SIGNOFF ?= build/signoff
CHECKS_LIB_DIR ?= $(if $(FLOW_LIB_DIR),$(FLOW_LIB_DIR),$(abspath build/lib))
CHECKS_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
CHECKS_SIM_MODELS ?= checks/sram_model.v
CHECKS_CELL_MODELS := $(CHECKS_DIR)/cells.v

# Select the data under test
# The default is what sign-off writes for each level. CHECKS_STAGE=place uses
# the placed databases instead, with placement parasitics at every corner and
# ideal clocks.
CHECKS_STAGE ?= final
ifeq ($(CHECKS_STAGE),place)
CHECKS_CLOCKS ?= ideal
CHECKS_LANE_NETLIST ?= $(CHECKS_DIR)/place/avg_lane.v
CHECKS_TOP_NETLIST ?= $(CHECKS_DIR)/place/avg_top.v
CHECKS_LANE_SPEF ?= $(CHECKS_DIR)/place/avg_lane.spef
CHECKS_TOP_SPEF ?= $(CHECKS_DIR)/place/avg_top.spef
CHECKS_LANE_DB ?= build/avg_lane/3_place.odb
CHECKS_TOP_DB ?= build/avg_top/3_place.odb
else
CHECKS_LANE_NETLIST ?= $(CHECKS_SIGNOFF)/avg_lane/layout/final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_SIGNOFF)/avg_top/layout/final.v
CHECKS_LANE_SPEF ?= $(CHECKS_SIGNOFF)/avg_lane/parasitics/%C.spef
CHECKS_TOP_SPEF ?= $(CHECKS_SIGNOFF)/avg_top/parasitics/%C.spef
CHECKS_LANE_DB ?= build/avg_lane/6_final.odb
CHECKS_TOP_DB ?= build/avg_top/6_final.odb
CHECKS_CLOCKS ?= propagated
endif
CHECKS_DENSITY_DB ?= build/avg_top/4_cts.odb
CHECKS_LANE_SYNTH ?= build/avg_lane/1_synth.v
CHECKS_TOP_SYNTH ?= build/avg_top/1_synth.v

# Set the flat top inputs
CHECKS_FLAT_ENV = FLOW_LIB_DIR=$(CHECKS_LIB_DIR) CHECK_OUT_DIR=$(CHECKS_DIR) CHECK_THREADS=$(CHECKS_THREADS) \
  CHECK_DESIGN=avg_top CHECK_NETLISTS="$(CHECKS_TOP_NETLIST) $(CHECKS_LANE_NETLIST)" \
  CHECK_SPEFS="avg_top=$(CHECKS_TOP_SPEF) avg_lane=$(CHECKS_LANE_SPEF)" \
  CHECK_MACRO_LIBS="$(CHECKS_MACRO_LIBS)" CHECK_CLOCKS=$(CHECKS_CLOCKS)

CHECKS_DATA := $(if $(filter place,$(CHECKS_STAGE)),checks-placed-data)
CHECKS_TARGETS := checks-flat-timing checks-clock checks-lane-table checks-scan checks-reset checks-slvt checks-layout checks-density

.PHONY: checks $(CHECKS_TARGETS) checks-fail checks-placed-data

# Run every check to its end
checks:
	@failed=0; \
	for target in $(CHECKS_TARGETS); do \
	  echo "checks: make $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$(( $(words $(CHECKS_TARGETS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Build cell models for simulation
$(CHECKS_CELL_MODELS): checks/cell_models.tcl $(CHECKS_LIB_DIR)/.unpacked
	FLOW_LIB_DIR=$(CHECKS_LIB_DIR) CHECK_CELL_MODELS=$@ yosys -q -c checks/cell_models.tcl

# Write placed netlists and parasitics
$(CHECKS_DIR)/place/%.v $(CHECKS_DIR)/place/%.spef: build/%/3_place.odb checks/write_netlist.tcl
	CHECK_LEVEL=$* CHECK_DB=$< CHECK_OUT=$(CHECKS_DIR)/place/$* FLOW_LIB_DIR=$(CHECKS_LIB_DIR) \
	  openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) checks/write_netlist.tcl \
	  > $(CHECKS_DIR)/place_$*.log 2>&1 || { tail -5 $(CHECKS_DIR)/place_$*.log; exit 1; }

checks-placed-data: $(CHECKS_DIR)/place/avg_lane.v $(if $(wildcard build/avg_top/3_place.odb),$(CHECKS_DIR)/place/avg_top.v)

# Time setup and hold flat
checks-flat-timing: $(CHECKS_DATA)
	@$(CHECKS_FLAT_ENV) checks/run_sta.sh flat_timing \
	  "mode,corner,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps" func:SS func:FF shift:SS shift:FF

# Measure core_clk insertion and skew
checks-clock: $(CHECKS_DATA)
	@$(CHECKS_FLAT_ENV) checks/run_sta.sh clock_insertion \
	  "mode,corner,sinks,flops,macros,insertion_max_ps,insertion_min_early_ps,skew_ps,late_to_early_ps,mean_ps,nominal_skew_ps" func:SS

# Tabulate every lane's capture timing
checks-lane-table: $(CHECKS_DATA)
	@$(CHECKS_FLAT_ENV) checks/run_sta.sh lane_table \
	  "instance,corner,setup_ps,hold_ps,spread_late_ps,spread_early_ps,rx_fclk_skew_ps,rx_fclk_insertion_min_ps,rx_fclk_insertion_max_ps" \
	  func:SS func:FF

# Shift through every scan chain
checks-scan: $(CHECKS_CELL_MODELS) $(CHECKS_DATA)
	@FLOW_LIB_DIR=$(CHECKS_LIB_DIR) CHECK_OUT_DIR=$(CHECKS_DIR) CHECK_MACRO_LIBS="$(CHECKS_MACRO_LIBS)" \
	  CHECK_CELL_MODELS=$(CHECKS_CELL_MODELS) CHECK_SIM_MODELS="$(CHECKS_SIM_MODELS)" \
	  checks/scan_shift.sh avg_lane=$(CHECKS_LANE_NETLIST) avg_top=$(CHECKS_TOP_NETLIST),$(CHECKS_LANE_NETLIST)

# Check control outputs after reset
checks-reset: $(CHECKS_CELL_MODELS)
	@CHECK_OUT_DIR=$(CHECKS_DIR) CHECK_CELL_MODELS=$(CHECKS_CELL_MODELS) CHECK_SIM_MODELS="$(CHECKS_SIM_MODELS)" \
	  checks/reset_x.sh avg_lane=rtl avg_lane=$(CHECKS_LANE_SYNTH) \
	  avg_top=rtl avg_top=$(CHECKS_TOP_SYNTH),$(CHECKS_LANE_SYNTH)

# Measure each level's SLVT share
checks-slvt: $(CHECKS_DATA)
	@tclsh checks/slvt_share.tcl $(CHECKS_DIR)/slvt_share.csv \
	  avg_lane=$(CHECKS_LANE_NETLIST) avg_top=$(CHECKS_TOP_NETLIST)

# Check lane utilization and channels
checks-layout:
	@mkdir -p $(CHECKS_DIR)/layout_check; \
	failed=0; \
	for level in avg_lane:$(CHECKS_LANE_DB) avg_top:$(CHECKS_TOP_DB); do \
	  name=$${level%%:*}; \
	  log=$(CHECKS_DIR)/layout_check/$$name.log; \
	  CHECK_LEVEL=$$name CHECK_DB=$${level#*:} CHECK_OUT=$(CHECKS_DIR)/layout_check/$$name.csv \
	    openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) checks/layout_check.tcl > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  grep "^layout_check: " $$log || true; \
	  if [ $$status -ne 0 ]; then \
	    grep -q "^layout_check: [0-9]* passed" $$log || echo "layout_check: FAIL $$name stopped (exit $$status, log $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Check top density after the tree
checks-density:
	@mkdir -p $(CHECKS_DIR)/top_density; \
	log=$(CHECKS_DIR)/top_density/avg_top.log; \
	CHECK_DB=$(CHECKS_DENSITY_DB) CHECK_OUT=$(CHECKS_DIR)/top_density/avg_top \
	  openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) checks/top_density.tcl > $$log 2>&1 \
	  && status=0 || status=$$?; \
	grep "^top_density: " $$log || true; \
	if [ $$status -ne 0 ] && ! grep -q "^top_density: [0-9]* passed" $$log; then \
	  echo "top_density: FAIL stopped (exit $$status, log $$log)"; \
	fi; \
	[ $$status -eq 0 ]

# Run each check on a bad input
# The utilization and density cases spoil a copy of these databases, so they
# fail whether or not the built design meets its limits.
CHECKS_FAIL_LANE_DB ?= build/avg_lane/6_final.odb
CHECKS_FAIL_TOP_DB ?= $(CHECKS_DENSITY_DB)
checks-fail: $(CHECKS_CELL_MODELS) $(CHECKS_DIR)/place/avg_lane.v
	@FLOW_LIB_DIR=$(CHECKS_LIB_DIR) CHECK_OUT_DIR=$(CHECKS_DIR)/fail CHECK_CELL_MODELS=$(CHECKS_CELL_MODELS) \
	  CHECK_SIM_MODELS="$(CHECKS_SIM_MODELS)" CHECK_THREADS=$(CHECKS_THREADS) \
	  CHECK_ROUTED_LANE_DB=$(CHECKS_FAIL_LANE_DB) CHECK_TREE_TOP_DB=$(CHECKS_FAIL_TOP_DB) \
	  CHECK_TOP_NETLISTS="$(CHECKS_TOP_NETLIST) $(CHECKS_LANE_NETLIST)" \
	  CHECK_TOP_SPEFS="avg_top=$(CHECKS_TOP_SPEF) avg_lane=$(CHECKS_LANE_SPEF)" CHECK_TOP_MACRO_LIBS="$(CHECKS_MACRO_LIBS)" \
	  checks/fail_tests.sh $(CHECKS_DIR)/place/avg_lane build/avg_lane/3_place.odb
