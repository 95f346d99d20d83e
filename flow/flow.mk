# ==============================================================================
# flow.mk    Synthesis, floorplan, power grid and placement stages
# ==============================================================================

SHELL := /bin/bash

include flow/settings.mk

OPENROAD    ?= openroad
YOSYS       ?= yosys
FLOW_PYTHON ?= python3

# RTL from design.json, else every file in rtl/. Macro models never reach synthesis.
FLOW_JSON := import glob, json, os; \
    d = json.load(open("design.json")) if os.path.exists("design.json") else {}
FLOW_RTL  := $(shell $(FLOW_PYTHON) -c '$(FLOW_JSON); \
    print(*[f for f in d.get("files") or sorted(glob.glob("rtl/*.sv")) if not f.startswith("macros/")])')
FLOW_INC  := $(shell $(FLOW_PYTHON) -c '$(FLOW_JSON); print(*(d.get("inc") or []))')

FLOW_SETTINGS := flow/settings.mk
OPENROAD_RUN  := $(OPENROAD) -exit -no_init -threads $(NUM_THREADS)
OPENROAD_PY   := $(OPENROAD) -python -exit -no_init -threads $(NUM_THREADS)

# A stage's output, its log and its run time: $(call stage,NAME,COMMAND)
define stage
@mkdir -p $(BUILD_DIR) $(REPORTS_DIR) $(LOGS_DIR) $(OBJECTS_DIR)
@set -o pipefail; start=$$(date +%s); \
    ( $(2) ) 2>&1 | tee $(LOGS_DIR)/$(1).log; status=$$?; \
    echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS_DIR)/$(1).log; \
    exit $$status
endef

.PHONY: synth floorplan pdn place ci-place check-place check-floorplan clean-flow

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_2_pdn.odb
pdn:       $(BUILD_DIR)/2_2_pdn.odb
place:     $(BUILD_DIR)/3_2_dplace.odb
ci-place:  $(BUILD_DIR)/3_1_gplace.odb check-place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD_DIR)/1_synth.v: $(FLOW_RTL) flow/synth.tcl flow/synth_report.py $(FLOW_SETTINGS)
	$(call stage,1_synth,SYNTH_FILES="$(FLOW_RTL)" SYNTH_INCLUDES="$(FLOW_INC)" TMPDIR=/tmp \
	    $(YOSYS) -c flow/synth.tcl)
	$(FLOW_PYTHON) flow/synth_report.py $(OBJECTS_DIR)/synth_stat_hier.json $(DESIGN_NAME) \
	    $(REPORTS_DIR)/synth_cells_by_module.txt

# ------------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ------------------------------------------------------------------------------

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.py flow/scan.py $(FLOW_SETTINGS)
	$(call stage,2_1_floorplan,$(OPENROAD_PY) flow/floorplan.py)

$(BUILD_DIR)/2_2_pdn.odb: $(BUILD_DIR)/2_1_floorplan.odb $(PDN_TCL) flow/common.tcl
	$(call stage,2_2_pdn,$(OPENROAD_RUN) $(PDN_TCL))

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Chains are stitched by location once the flops have their global places
$(BUILD_DIR)/3_1_gplace.odb: $(BUILD_DIR)/2_2_pdn.odb flow/global_place.tcl flow/scan.py \
        $(SDC_FUNC) $(SDC_SHIFT)
	$(call stage,3_1_gplace,$(OPENROAD_RUN) flow/global_place.tcl && \
	    $(OPENROAD_PY) flow/scan.py $(OBJECTS_DIR)/3_1_gplace_unstitched.odb \
	        $(BUILD_DIR)/3_1_gplace.odb $(REPORTS_DIR)/scan_chains.txt)

$(BUILD_DIR)/3_2_dplace.odb: $(BUILD_DIR)/3_1_gplace.odb flow/detail_place.tcl flow/report_timing.tcl
	$(call stage,3_2_dplace,$(OPENROAD_RUN) flow/detail_place.tcl)

# Unconstrained endpoints, unmatched names, illegal macros, open supplies
check-place: $(BUILD_DIR)/3_1_gplace.odb
	$(call stage,check_place_func,CHECK_DB=$< CHECK_SDC=$(SDC_FUNC) CHECK_ENDPOINTS=1 \
	    $(OPENROAD_RUN) flow/check_place.tcl)
	$(call stage,check_place_shift,CHECK_DB=$< CHECK_SDC=$(SDC_SHIFT) CHECK_ENDPOINTS=0 \
	    $(OPENROAD_RUN) flow/check_place.tcl)

# Floorplan and scan rules
check-floorplan: $(BUILD_DIR)/3_1_gplace.odb
	$(FLOW_PYTHON) scripts/check_floorplan.py $<

clean-flow:
	rm -rf $(BUILD_DIR)/1_* $(BUILD_DIR)/2_* $(BUILD_DIR)/3_* $(OBJECTS_DIR) $(REPORTS_DIR) $(LOGS_DIR)
