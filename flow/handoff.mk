# Hand-off views

HANDOFF_OUT ?= $(FLOW_BUILD)/handoff
HANDOFF_LANE_DIR ?= $(FLOW_BUILD)/avg_lane
HANDOFF_TOP_DIR ?= $(FLOW_BUILD)/avg_top
HANDOFF_THREADS ?= 2
HANDOFF_CHECK_CORNERS ?= ss ff
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_OPENROAD = nice -n 10 $(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# Point FLOW_BUILD at the work folder
# The setup of the top looks for the lane Liberty under
# FLOW_BUILD/avg_lane/views, and there it finds the hand-off copy.
HANDOFF_ENV = FLOW_LIB_DIR=$(FLOW_LIB_DIR) FLOW_BUILD=$(HANDOFF_WORK) FLOW_VIEWS_THREADS=$(HANDOFF_THREADS)

.PHONY: handoff handoff-lane handoff-top handoff-manifest handoff-check handoff-check-fail

handoff: handoff-manifest

# Write the views of one level
# The arguments are the level and its build folder.
define handoff_level
	@echo "handoff: $(1) from $(2)"
	@for file in 6_final.odb 6_final.gds 6_final.spef; do \
	  test -f $(2)/$$file || { echo "handoff: FAIL no $(2)/$$file"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_OUT)/$(1) $(HANDOFF_WORK)/$(1)
	cp $(2)/6_final.gds $(HANDOFF_OUT)/$(1)/$(1).gds
	cp $(2)/6_final.spef $(HANDOFF_OUT)/$(1)/$(1).spef
	@for corner in ss tt ff; do \
	  echo "handoff: $(1) timing model at $$corner"; \
	  env $(HANDOFF_ENV) FLOW_LEVEL=$(1) FLOW_OUT=$(HANDOFF_WORK)/$(1) FLOW_SDC=constraints/$(1)_func.sdc \
	    FLOW_CORNERS=$$corner FLOW_VIEWS_DB=$(2)/6_final.odb FLOW_VIEWS_DIR=$(HANDOFF_OUT)/$(1) FLOW_TARGET=handoff \
	    $(HANDOFF_OPENROAD) flow/common/views.tcl > $(HANDOFF_WORK)/$(1)/views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(HANDOFF_WORK)/$(1)/views_$$corner.log; \
	done
	@for mode in func shift; do \
	  echo "handoff: $(1) netlist and $$mode constraints"; \
	  env $(HANDOFF_ENV) FLOW_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_DB=$(2)/6_final.odb HANDOFF_OUT=$(HANDOFF_OUT)/$(1) \
	    $(HANDOFF_OPENROAD) flow/handoff/level.tcl > $(HANDOFF_WORK)/$(1)/level_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/level_$$mode.log; exit 1; }; \
	  grep '^handoff:' $(HANDOFF_WORK)/$(1)/level_$$mode.log; \
	done
endef

# Hand off the lane and link its views
handoff-lane: $(FLOW_LIB_DIR)/.unpacked
	$(call handoff_level,avg_lane,$(HANDOFF_LANE_DIR))
	@mkdir -p $(HANDOFF_WORK)/avg_lane
	@ln -sfn ../../avg_lane $(HANDOFF_WORK)/avg_lane/views

# Hand off the top
handoff-top: handoff-lane
	$(call handoff_level,avg_top,$(HANDOFF_TOP_DIR))

# Write the manifest
handoff-manifest: handoff-top
	flow/handoff/manifest.sh $(HANDOFF_OUT) $(HANDOFF_LANE_DIR) $(HANDOFF_TOP_DIR)

# Check the top model per corner
# The first session times the routed top, and the second reads the model
# alone.
$(HANDOFF_OUT)/avg_top/avg_top_slow.lib:
	$(MAKE) --no-print-directory handoff

handoff-check: $(HANDOFF_OUT)/avg_top/avg_top_slow.lib
	@mkdir -p $(HANDOFF_OUT)/check
	@for corner in $(HANDOFF_CHECK_CORNERS); do \
	  name=$$(case $$corner in ss) echo slow;; tt) echo typical;; ff) echo fast;; esac); \
	  echo "handoff-check: avg_top at $$corner, the top's own timing"; \
	  env $(HANDOFF_ENV) FLOW_LEVEL=avg_top HANDOFF_CORNER=$$corner HANDOFF_CHECK_SIDE=design \
	    HANDOFF_CHECK_DIR=$(HANDOFF_OUT)/check HANDOFF_DB=$(HANDOFF_TOP_DIR)/6_final.odb \
	    HANDOFF_CHECK_SDC=$(HANDOFF_WORK)/avg_top/avg_top_func_views_$$corner.sdc \
	    $(HANDOFF_OPENROAD) flow/handoff/model_check.tcl > $(HANDOFF_OUT)/check/design_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_OUT)/check/design_$$corner.log; exit 1; }; \
	  grep '^model_check:' $(HANDOFF_OUT)/check/design_$$corner.log; \
	  echo "handoff-check: avg_top at $$corner, the model avg_top_$$name.lib"; \
	  status=0; \
	  env FLOW_LEVEL=avg_top HANDOFF_CORNER=$$corner HANDOFF_CHECK_SIDE=model HANDOFF_CHECK_DIR=$(HANDOFF_OUT)/check \
	    HANDOFF_MODEL=$(HANDOFF_OUT)/avg_top/avg_top_$$name.lib \
	    nice -n 10 sta -no_init -exit flow/handoff/model_check.tcl > $(HANDOFF_OUT)/check/model_$$corner.log 2>&1 || status=$$?; \
	  grep '^model_check:' $(HANDOFF_OUT)/check/model_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Check that a driven-clock model fails
# The same check runs on an SS model written with the driving cell left on the
# clock ports, and it must fail.
handoff-check-fail: $(HANDOFF_OUT)/avg_top/avg_top_slow.lib
	@test -f $(HANDOFF_OUT)/check/avg_top_ss_nominal.csv || $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_CORNERS=ss
	@mkdir -p $(HANDOFF_OUT)/check_fail
	@echo "handoff-check-fail: avg_top SS model with a driving cell on every clock port"
	@env $(HANDOFF_ENV) FLOW_LEVEL=avg_top FLOW_OUT=$(HANDOFF_OUT)/check_fail FLOW_SDC=constraints/avg_top_func.sdc \
	  FLOW_CORNERS=ss FLOW_VIEWS_DB=$(HANDOFF_TOP_DIR)/6_final.odb FLOW_VIEWS_DIR=$(HANDOFF_OUT)/check_fail \
	  FLOW_VIEWS_CLOCK_DRIVE=keep FLOW_TARGET=handoff-check-fail \
	  $(HANDOFF_OPENROAD) flow/common/views.tcl > $(HANDOFF_OUT)/check_fail/views_ss.log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/check_fail/views_ss.log; exit 1; }
	@status=0; \
	env FLOW_LEVEL=avg_top HANDOFF_CORNER=ss HANDOFF_CHECK_SIDE=model HANDOFF_CHECK_DIR=$(HANDOFF_OUT)/check \
	  HANDOFF_MODEL=$(HANDOFF_OUT)/check_fail/avg_top_slow.lib \
	  nice -n 10 sta -no_init -exit flow/handoff/model_check.tcl > $(HANDOFF_OUT)/check_fail/model_ss.log 2>&1 || status=$$?; \
	grep '^model_check: nominal\|judged' $(HANDOFF_OUT)/check_fail/model_ss.log; \
	if [ $$status -eq 0 ]; then echo "handoff-check-fail: FAIL, the check passed the model with driven clocks"; exit 1; fi; \
	echo "handoff-check-fail: the check failed on the model with driven clocks, as it must"

# Write the lane table
# The table for the integration notes is taken from the last make checks run.
HANDOFF_LANE_TABLE_RUN ?= release-1.2
.PHONY: handoff-lane-table
handoff-lane-table:
	@mkdir -p $(HANDOFF_OUT)
	python3 flow/handoff/lane_table.py $(FLOW_BUILD)/checks/lane_table.csv --run $(HANDOFF_LANE_TABLE_RUN) --output $(HANDOFF_OUT)/lane_table.rst
