# ==============================================================================
# views.mk                Hand-off views of the routed block
# ==============================================================================

VIEWS_INPUT   ?= $(STAGE_DIR)
VIEWS_DIR     ?= $(BUILD_DIR)/views
VIEWS_THREADS ?= 4
VIEWS_COMMIT  ?= $(shell git -C $(PROJECT_DIR) describe --always --dirty 2>/dev/null || echo unknown)
PYTHON_EXE    ?= python3

# Folders, corners and modes
VIEWS_SCRIPTS := $(FLOW_DIR)/scripts
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_LOGS    := $(VIEWS_DIR)/logs
VIEWS_FINAL   := $(VIEWS_INPUT)/final.odb
VIEWS_CORNERS := SS FF TT
VIEWS_MODES   := func shift

# Sessions
VIEWS_ENV      = RBT_PROJECT=$(PROJECT_DIR) RBT_VIEWS_INPUT=$(VIEWS_INPUT) RBT_VIEWS=$(VIEWS_DIR) \
                 RBT_VIEWS_THREADS=$(VIEWS_THREADS)
VIEWS_OPENROAD = $(VIEWS_ENV) openroad -exit -no_init -threads $(VIEWS_THREADS)

# Views and their checks
VIEW_FILES := $(VIEWS_DIR)/rbt.gds $(VIEWS_DIR)/rbt.lef \
              $(VIEWS_DIR)/rbt.v $(VIEWS_DIR)/rbt_physical.v \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rbt_$(corner).lib $(VIEWS_DIR)/rbt_$(corner).spef) \
              $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/rbt_$(mode).sdc) \
              $(VIEWS_DIR)/pins.rst
VIEW_CHECKS := $(VIEWS_WORK)/netlists.checked $(VIEWS_WORK)/model_check.rst \
               $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/rbt_$(mode).SS.checked $(VIEWS_WORK)/rbt_$(mode).FF.checked)

.PHONY: views view_files pin_order views_check_cases

# The views are made from whatever final database the stages leave, so the
# stage runs first and the files follow in a second make.
views: final
	@$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile view_files

view_files: $(VIEW_FILES) $(VIEW_CHECKS)
	@echo "views: $(VIEWS_DIR) from $(VIEWS_FINAL) ($(VIEWS_COMMIT))"

$(VIEWS_WORK) $(VIEWS_LOGS):
	@mkdir -p $@

# ------------------------------------------------------------------------------
# GDS, netlists and parasitics
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/rbt.gds: $(VIEWS_INPUT)/final.gds $(VIEWS_INPUT)/final.def $(VIEWS_SCRIPTS)/views_gds.py | $(VIEWS_WORK)
	cp $< $@.part
	$(PYTHON_EXE) $(VIEWS_SCRIPTS)/views_gds.py $@.part $(VIEWS_INPUT)/final.def
	mv $@.part $@

$(VIEWS_DIR)/rbt.v $(VIEWS_DIR)/rbt_physical.v &: $(VIEWS_FINAL) $(VIEWS_SCRIPTS)/views_netlist.tcl | $(VIEWS_LOGS)
	$(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/netlist.log $(VIEWS_SCRIPTS)/views_netlist.tcl

$(VIEWS_WORK)/netlists.checked: $(VIEWS_DIR)/rbt.v $(VIEWS_DIR)/rbt_physical.v $(VIEWS_SCRIPTS)/views_netlist_check.tcl
	$(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/netlist_check.log $(VIEWS_SCRIPTS)/views_netlist_check.tcl
	touch $@

# ASAP7 has one set of extraction rules, so the final stage's extraction
# serves every corner.
$(VIEWS_DIR)/rbt_%.spef: $(VIEWS_INPUT)/final.spef | $(VIEWS_WORK)
	grep -q '^\*DESIGN "rbt"' $<
	cp $< $@

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/rbt.lef: $(VIEWS_FINAL) $(VIEWS_INPUT)/VDD.feeds $(VIEWS_INPUT)/VSS.feeds \
                      $(VIEWS_SCRIPTS)/views_lef.tcl $(VIEWS_SCRIPTS)/views_lef.py \
                      $(VIEWS_SCRIPTS)/views_lef_check.tcl | $(VIEWS_WORK) $(VIEWS_LOGS)
	$(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/lef.log $(VIEWS_SCRIPTS)/views_lef.tcl
	python3 $(VIEWS_SCRIPTS)/views_lef.py $(VIEWS_WORK)/rbt.abstract.lef $(VIEWS_INPUT)/VDD.feeds \
	  $(VIEWS_INPUT)/VSS.feeds $@.part $(VIEWS_FINAL) $(VIEWS_COMMIT)
	RBT_VIEWS_LEF=$@.part $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/lef_check.log $(VIEWS_SCRIPTS)/views_lef_check.tcl
	mv $@.part $@

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

# Each mode is read on the routed block once at SS and once at FF: the slow
# session gives the -max port delays and the fast one the -min delays.
define views_sdc_session
$(VIEWS_WORK)/rbt_$(1).$(2).ports.tsv: $(VIEWS_FINAL) $(PROJECT_DIR)/constraints/rbt_$(1).sdc \
    $(PROJECT_DIR)/constraints/rbt_common.sdc $(VIEWS_SCRIPTS)/views_sdc.tcl $(VIEWS_SCRIPTS)/views_common.tcl \
    | $(VIEWS_WORK) $(VIEWS_LOGS)
	RBT_VIEWS_MODE=$(1) RBT_VIEWS_CORNER=$(2) $$(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/sdc_$(1)_$(2).log \
	  $(VIEWS_SCRIPTS)/views_sdc.tcl

$(VIEWS_WORK)/rbt_$(1).$(2).checked: $(VIEWS_DIR)/rbt_$(1).sdc $(VIEWS_SCRIPTS)/views_sdc_check.tcl
	RBT_VIEWS_MODE=$(1) RBT_VIEWS_CORNER=$(2) $$(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/sdc_check_$(1)_$(2).log \
	  $(VIEWS_SCRIPTS)/views_sdc_check.tcl
	touch $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,SS FF,$(eval $(call views_sdc_session,$(mode),$(corner)))))

$(VIEWS_DIR)/rbt_%.sdc: $(VIEWS_WORK)/rbt_%.SS.ports.tsv $(VIEWS_WORK)/rbt_%.FF.ports.tsv $(VIEWS_SCRIPTS)/views_sdc.py
	python3 $(VIEWS_SCRIPTS)/views_sdc.py $* $(VIEWS_WORK) $@ $(VIEWS_FINAL) $(VIEWS_COMMIT)

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# The functional constraints without drivers, for write_timing_model
$(VIEWS_WORK)/rbt_func.model.sdc: $(VIEWS_DIR)/rbt_func.sdc
	grep -v '^set_driving_cell ' $< > $@

$(VIEWS_DIR)/rbt_%.lib: $(VIEWS_FINAL) $(VIEWS_INPUT)/final.spef $(VIEWS_WORK)/rbt_func.model.sdc \
                        $(VIEWS_SCRIPTS)/views_liberty.tcl $(VIEWS_SCRIPTS)/views_common.tcl
	RBT_VIEWS_CORNER=$* $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/liberty_$*.log $(VIEWS_SCRIPTS)/views_liberty.tcl

$(VIEWS_WORK)/rbt_%.model.tsv: $(VIEWS_DIR)/rbt_%.lib $(VIEWS_DIR)/rbt.lef $(VIEWS_SCRIPTS)/views_liberty_check.tcl
	RBT_VIEWS_CORNER=$* $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/liberty_check_$*.log $(VIEWS_SCRIPTS)/views_liberty_check.tcl

$(VIEWS_WORK)/model_check.rst: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/rbt_$(corner).model.tsv) \
                               $(VIEWS_SCRIPTS)/views_model_check.py
	python3 $(VIEWS_SCRIPTS)/views_model_check.py $(VIEWS_WORK) model $@ $(VIEWS_CORNERS)

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

PINS_TABLE = openroad -python -exit $(PROJECT_DIR)/scripts/pins_table.py --database $(VIEWS_FINAL) \
             --limits $(PROJECT_DIR)/signoff/rbt.limits.toml --commit $(VIEWS_COMMIT)

$(VIEWS_DIR)/pins.rst: $(VIEWS_FINAL) $(PROJECT_DIR)/scripts/pins_table.py $(PROJECT_DIR)/signoff/rbt.limits.toml | $(VIEWS_WORK)
	$(PINS_TABLE) --output $@

# The committed pin order, from the final database
pin_order: final
	$(PINS_TABLE) --output $(PROJECT_DIR)/doc/pins.rst

# ------------------------------------------------------------------------------
# Own checks on bad inputs
# ------------------------------------------------------------------------------

# Each check must reject a view with one fault put in.
views_check_cases: view_files
	@mkdir -p $(VIEWS_WORK)/cases
	RBT_PROJECT=$(PROJECT_DIR) $(VIEWS_SCRIPTS)/views_cases.sh $(VIEWS_DIR) $(VIEWS_INPUT) $(VIEWS_SCRIPTS) "$(VIEWS_OPENROAD)" $(PYTHON_EXE)
