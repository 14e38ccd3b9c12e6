# ==============================================================================
# Makefile                rbt synthesis and placement stages
# ==============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR   := $(PROJECT_DIR)/build
ORFS_WORK   := $(BUILD_DIR)/flow
STAGE_DIR   := $(BUILD_DIR)/stages
THREADS     := 8

export RBT_PROJECT := $(PROJECT_DIR)
export RBT_SDC     := $(PROJECT_DIR)/constraints/rbt_func.sdc
export RBT_STAGES  := $(STAGE_DIR)
export RBT_THREADS := $(THREADS)

# ------------------------------------------------------------------------------
# Synthesis (ORFS)
# ------------------------------------------------------------------------------

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin, so flops are mapped to DFFHQN and swapped later.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS_MAKE      := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
                  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"
SYNTH_RESULTS  := $(ORFS_WORK)/results/asap7/rbt/base
SYNTH_NETLIST  := $(SYNTH_RESULTS)/1_2_yosys.v
RTL_FILES       = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_DIR)/config.mk \
                    --eval 'rtl_files: ; @echo $$(VERILOG_FILES)' rtl_files)

# A stage runs again only when the hash of its inputs differs from the last
# run's: its scripts, its settings, and the hash of the stage before it.
STAGE = $(FLOW_DIR)/scripts/stage.sh

.PHONY: synth floorplan macros pins power scan place chains detail cts shift_hold grt route eco_func eco_shift eco final gds ir timing check check-placed check-cases ci clean_stages

synth:
	@mkdir -p $(STAGE_DIR)
	@echo 'DONT_USE_CELLS=$(SYNTH_DONT_USE)' > $(STAGE_DIR)/synth.settings
	@$(STAGE) synth "" rbt_synth.v $(FLOW_DIR)/config.mk $(FLOW_DIR)/scripts/synth.tcl $(STAGE_DIR)/synth.settings $(RTL_FILES) -- \
	  sh -c '$(ORFS_MAKE) clean_synth >/dev/null && $(ORFS_MAKE) $(SYNTH_NETLIST) && \
	         cp $(SYNTH_NETLIST) $(STAGE_DIR)/rbt_synth.v && cp $(SYNTH_RESULTS)/instances.txt $(STAGE_DIR)/'

# ------------------------------------------------------------------------------
# Own stages (OpenROAD)
# ------------------------------------------------------------------------------

OPENROAD   := openroad -exit -no_init -threads $(THREADS)
COMMON_TCL := $(FLOW_DIR)/scripts/common.tcl $(PROJECT_DIR)/constraints/rbt_func.sdc $(PROJECT_DIR)/constraints/rbt_common.sdc

define own_stage
$(1): $(2)
	@$$(STAGE) $(1) $(2) $(1).odb $$(FLOW_DIR)/scripts/$(1).tcl $$(COMMON_TCL) -- \
	  $$(OPENROAD) -log $$(STAGE_DIR)/logs/$(1).log $$(FLOW_DIR)/scripts/$(1).tcl
endef

$(eval $(call own_stage,floorplan,synth))
$(eval $(call own_stage,macros,floorplan))
$(eval $(call own_stage,pins,macros))
$(eval $(call own_stage,power,pins))
$(eval $(call own_stage,scan,power))
$(eval $(call own_stage,place,scan))
$(eval $(call own_stage,chains,place))
$(eval $(call own_stage,detail,chains))

# ------------------------------------------------------------------------------
# Own stages after placement (OpenROAD, slow and fast corners)
# ------------------------------------------------------------------------------

# These stages also read the corner helper, which joins their hash but not
# that of the stages before them.
cts shift_hold grt route eco final: private COMMON_TCL += $(FLOW_DIR)/scripts/corners.tcl
cts: private COMMON_TCL += $(FLOW_DIR)/scripts/restitch.tcl

$(eval $(call own_stage,cts,detail))
# Shift-mode hold after the tree, and swaps on the routed database
shift_hold: private COMMON_TCL += $(FLOW_DIR)/scripts/hold.tcl $(PROJECT_DIR)/constraints/rbt_shift.sdc
$(eval $(call own_stage,shift_hold,cts))
$(eval $(call own_stage,grt,shift_hold))
$(eval $(call own_stage,route,grt))

# Repair rounds on the routed database, one mode each, then swaps
eco_func eco_shift: private COMMON_TCL += $(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/eco_round.tcl $(FLOW_DIR)/scripts/hold.tcl $(PROJECT_DIR)/constraints/rbt_shift.sdc
$(eval $(call own_stage,eco_func,route))
$(eval $(call own_stage,eco_shift,eco_func))
eco: private COMMON_TCL += $(FLOW_DIR)/scripts/eco_apply.py
$(eval $(call own_stage,eco,eco_shift))
$(eval $(call own_stage,final,eco))

gds: final

# ------------------------------------------------------------------------------
# Reports on the placed database
# ------------------------------------------------------------------------------

ir: detail
	$(OPENROAD) -log $(STAGE_DIR)/logs/ir.log $(FLOW_DIR)/scripts/ir.tcl

timing: detail
	$(OPENROAD) -log $(STAGE_DIR)/logs/timing.log $(FLOW_DIR)/scripts/timing.tcl

check: detail
	$(OPENROAD) -log $(STAGE_DIR)/logs/check.log -db $(STAGE_DIR)/detail.odb $(PROJECT_DIR)/scripts/check_floorplan.tcl

# The same check on the database that CI places
check-placed: chains
	$(OPENROAD) -log $(STAGE_DIR)/logs/check_placed.log -db $(STAGE_DIR)/chains.odb $(PROJECT_DIR)/scripts/check_floorplan.tcl

# The check must fail on a database with a bank turned R180.
check-cases: chains
	$(OPENROAD) -log $(STAGE_DIR)/logs/case_macro_r180.log $(PROJECT_DIR)/tests/cases/macro_r180.tcl
	@if $(OPENROAD) -log $(STAGE_DIR)/logs/check_macro_r180.log -db $(STAGE_DIR)/cases/macro_r180.odb \
	    $(PROJECT_DIR)/scripts/check_floorplan.tcl >/dev/null; then \
	  echo "check_floorplan passed a bank at R180"; exit 1; \
	else \
	  grep FAIL $(STAGE_DIR)/logs/check_macro_r180.log; echo "check_floorplan rejected a bank at R180, as it must"; \
	fi

# CI: synthesis, global placement, scan stitching and legalization
ci: chains

clean_stages:
	rm -rf $(STAGE_DIR)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

include $(FLOW_DIR)/views.mk
