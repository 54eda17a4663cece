# Physical flow

FLOW_BUILD ?= build
FLOW_THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_LIB_DIR := $(abspath $(FLOW_BUILD))/lib

# Rerun stages on content change
# Each stage keeps a hash of its inputs beside its output and ignores the
# file dates.
FLOW_STAGE := flow/common/stage.sh
FLOW_KIT_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib.gz)

# List the RTL of a level
flow_manifest = $(firstword $(wildcard designs/$(1).json) design.json)
flow_rtl = $(shell jq -r '.files[]' $(call flow_manifest,$(1)))

# Unpack the kit Liberty
$(FLOW_LIB_DIR)/.unpacked: $(FLOW_KIT_LIBS)
	@mkdir -p $(FLOW_LIB_DIR)
	@for lib in $(FLOW_KIT_LIBS); do gunzip -c $$lib > $(FLOW_LIB_DIR)/$$(basename $$lib .gz); done
	@touch $@

# Define the stages of a level
# The arguments are the level, the target prefix and the variable prefix.
define flow_level
$(3)_DIR := $(FLOW_BUILD)/$(1)
$(3)_RTL ?= $$(call flow_rtl,$(1))
$(3)_SDC ?= $$(shell tclsh flow/common/setup_files.tcl $(1) sdc)
$(3)_MACROS := $$(shell FLOW_BUILD=$(FLOW_BUILD) tclsh flow/common/setup_files.tcl $(1) macros)
$(3)_ENV = FLOW_LEVEL=$(1) FLOW_OUT=$$($(3)_DIR) FLOW_LIB_DIR=$(FLOW_LIB_DIR) FLOW_SDC="$$($(3)_SDC)"

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-cts
$(2)-synth: $(FLOW_LIB_DIR)/.unpacked
	@$(FLOW_STAGE) $$($(3)_DIR)/1_synth.v $$($(3)_DIR)/logs/1_synth.log \
	  $$($(3)_RTL) $(call flow_manifest,$(1)) flow/common/synth.tcl flow/common/kit.tcl \
	  flow/common/abc_speed.script $(wildcard flow/$(1)/abc.script) flow/$(1)/setup.tcl -- \
	  env $$($(3)_ENV) FLOW_RTL="$$($(3)_RTL)" FLOW_TARGET=$(2)-synth $(YOSYS) -c flow/common/synth.tcl

$(2)-floorplan: $(2)-synth
	@$(FLOW_STAGE) $$($(3)_DIR)/2_floorplan.odb $$($(3)_DIR)/logs/2_floorplan.log \
	  $$($(3)_DIR)/1_synth.v $$($(3)_SDC) $$($(3)_MACROS) flow/common/load.tcl flow/common/kit.tcl \
	  flow/common/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/pdn.tcl) scripts/scan_swap.tcl -- \
	  env $$($(3)_ENV) FLOW_TARGET=$(2)-floorplan $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/common/floorplan.tcl

$(2)-place: $(2)-floorplan
	@$(FLOW_STAGE) $$($(3)_DIR)/3_place.odb $$($(3)_DIR)/logs/3_place.log \
	  $$($(3)_DIR)/2_floorplan.odb $$($(3)_SDC) $$($(3)_MACROS) flow/common/load.tcl flow/common/kit.tcl \
	  flow/common/place.tcl flow/common/report.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/place.tcl) \
	  scripts/scan_stitch.tcl scripts/layout_image.py -- \
	  env $$($(3)_ENV) FLOW_TARGET=$(2)-place $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/common/place.tcl

$(2)-cts: $(2)-place
	@$(FLOW_STAGE) $$($(3)_DIR)/4_cts.odb $$($(3)_DIR)/logs/4_cts.log \
	  $$($(3)_DIR)/3_place.odb $$($(3)_SDC) $$($(3)_MACROS) flow/common/load.tcl flow/common/kit.tcl \
	  flow/common/cts.tcl flow/common/report.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/clock.tcl flow/$(1)/hold.tcl) $$($(3)_CTS_SCRIPTS) -- \
	  env $$($(3)_ENV) FLOW_TARGET=$(2)-cts $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/common/cts.tcl

# Route, repair and finish
# The ECO runs a functional pass, then a shift pass, on the routed database.
.PHONY: $(2)-route $(2)-eco $(2)-final
$(2)-route: $(2)-cts
	@$(FLOW_STAGE) $$($(3)_DIR)/5_route.odb $$($(3)_DIR)/logs/5_route.log \
	  $$($(3)_DIR)/4_cts.odb $$($(3)_SDC) $$($(3)_MACROS) flow/common/load.tcl flow/common/kit.tcl \
	  flow/common/route.tcl flow/common/report.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/route.tcl flow/$(1)/hold.tcl) -- \
	  env $$($(3)_ENV) FLOW_TARGET=$(2)-route $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/common/route.tcl

$(2)-eco: $(2)-route
	@$(FLOW_STAGE) $$($(3)_DIR)/5_eco.odb $$($(3)_DIR)/logs/5_eco.log \
	  $$($(3)_DIR)/5_route.odb $$($(3)_DIR)/5_route.spef $$($(3)_SDC) $$($(3)_MACROS) flow/common/load.tcl flow/common/kit.tcl \
	  flow/common/eco.tcl flow/common/report.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/route.tcl flow/$(1)/hold.tcl) flow/$(1)/eco.tcl $(wildcard flow/$(1)/eco_swap.tcl) -- \
	  sh -c 'env $$($(3)_ENV) FLOW_TARGET=$(2)-eco FLOW_ECO_MODE=func FLOW_ECO_TO=5_eco_func \
	    $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/common/eco.tcl$$($(3)_ECO_ROUNDS) && \
	  env $$($(3)_ENV) FLOW_TARGET=$(2)-eco FLOW_ECO_MODE=shift FLOW_ECO_FROM=$$($(3)_ECO_LAST) \
	    $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/common/eco.tcl'

$(2)-final: $(2)-eco
	@$(FLOW_STAGE) $$($(3)_DIR)/6_final.gds $$($(3)_DIR)/logs/6_final.log \
	  $$($(3)_DIR)/5_eco.odb $$($(3)_SDC) $$($(3)_MACROS) flow/common/load.tcl flow/common/kit.tcl \
	  flow/common/final.tcl flow/common/report.tcl flow/$(1)/setup.tcl scripts/layout_image.py -- \
	  env $$($(3)_ENV) FLOW_FINAL_FROM=5_eco FLOW_TARGET=$(2)-final $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/common/final.tcl
endef

# Add ECO passes before the shift pass
# The top swaps cells on paths still under 5 ps of setup slack to SLVT, on the
# routed parasitics (flow/avg_top/eco_swap.tcl). More functional rounds made
# the top worse, because each reroutes the nets that it changes, and in run
# release-1.0 those routes came out far slower than the repair estimated.
space := $(subst ,, )
eco_pass = $(space)&& env $($(1)_ENV) FLOW_TARGET=$(2)-eco FLOW_ECO_MODE=func FLOW_ECO_FROM=$(4) FLOW_ECO_TO=$(5) \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(3)
LANE_ECO_ROUNDS :=
LANE_ECO_LAST := 5_eco_func
TOP_ECO_ROUNDS = $(call eco_pass,TOP,top,flow/avg_top/eco_swap.tcl,5_eco_func,5_eco_swap)
TOP_ECO_LAST := 5_eco_swap

# List extra clock stage scripts
TOP_CTS_SCRIPTS := scripts/scan_reorder.tcl

# Define both levels
$(eval $(call flow_level,avg_lane,lane,LANE))
$(eval $(call flow_level,avg_top,top,TOP))

# Let the top find the lane views
TOP_ENV += FLOW_BUILD=$(FLOW_BUILD)

# Write the lane views for the top
# One session runs per corner, by default on the final layout and its SPEF.
LANE_VIEWS_FROM ?= 6_final
LANE_VIEWS_SDC ?= $(firstword $(LANE_SDC))
LANE_VIEWS_STAGE := $(word 2,$(subst :, ,$(filter $(LANE_VIEWS_FROM):%,3_place:lane-place 4_cts:lane-cts 6_final:lane-final)))
LANE_VIEWS_SPEF := $(if $(filter 6_final,$(LANE_VIEWS_FROM)),$(LANE_DIR)/6_final.spef)
.PHONY: lane-views
lane-views: $(LANE_VIEWS_STAGE)
	@for corner in ss:slow tt:typical ff:fast; do \
	  name=$${corner#*:}; corner=$${corner%:*}; \
	  $(FLOW_STAGE) $(LANE_DIR)/views/avg_lane_$$name.lib $(LANE_DIR)/logs/views_$$name.log \
	    $(LANE_DIR)/$(LANE_VIEWS_FROM).odb $(LANE_VIEWS_SPEF) $(LANE_VIEWS_SDC) flow/common/load.tcl flow/common/kit.tcl \
	    flow/common/views.tcl flow/avg_lane/setup.tcl -- \
	    env $(LANE_ENV) FLOW_SDC="$(LANE_VIEWS_SDC)" FLOW_CORNERS=$$corner FLOW_VIEWS_FROM=$(LANE_VIEWS_FROM) \
	    FLOW_TARGET=lane-views $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/common/views.tcl || exit 1; \
	done

# Build the top on the lane views
# Set TOP_LANE_VIEWS empty to use the views as they stand.
TOP_LANE_VIEWS ?= lane-views
top-floorplan: $(TOP_LANE_VIEWS)

# Synthesize the lane at other tap counts
# Each run uses a copy of the package with LANE_TAPS changed.
LANE_TAP_VARIANTS ?= 3 4
.PHONY: lane-synth-taps
lane-synth-taps: $(FLOW_LIB_DIR)/.unpacked
	@for taps in $(LANE_TAP_VARIANTS); do \
	  dir=$(FLOW_BUILD)/avg_lane_taps$$taps; mkdir -p $$dir; \
	  { echo "// Generated by 'make lane-synth-taps' from rtl/avg_pkg.sv with LANE_TAPS = $$taps"; \
	    sed "s/LANE_TAPS = [0-9]*/LANE_TAPS = $$taps/" rtl/avg_pkg.sv; } > $$dir/avg_pkg.sv; \
	  rtl="$(patsubst rtl/avg_pkg.sv,$$dir/avg_pkg.sv,$(LANE_RTL))"; \
	  $(FLOW_STAGE) $$dir/1_synth.v $$dir/logs/1_synth.log $$rtl flow/common/synth.tcl flow/common/kit.tcl \
	    flow/common/abc_speed.script flow/avg_lane/setup.tcl -- \
	    env FLOW_LEVEL=avg_lane FLOW_OUT=$$dir FLOW_LIB_DIR=$(FLOW_LIB_DIR) FLOW_RTL="$$rtl" \
	    FLOW_TARGET=lane-synth-taps $(YOSYS) -c flow/common/synth.tcl || exit 1; \
	done
