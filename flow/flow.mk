# ==============================================================================
# flow.mk    Flow stages from synthesis to the final GDS
# ==============================================================================

SHELL := /bin/bash

include flow/settings.mk
include flow/views.mk
include flow/two_instance.mk

OPENROAD    ?= openroad
YOSYS       ?= yosys
KLAYOUT     ?= klayout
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

# Stage inputs by content. A stage reruns when the text of its RTL, scripts,
# constraints or its own sections of settings.mk changes, not their dates, so
# a fresh checkout reuses the databases already in build/. A digest seen for
# the first time is dated at the epoch, so that it trusts the databases that
# are already there.
STAMPS_DIR := $(OBJECTS_DIR)/inputs

.PHONY: FORCE
FORCE:

$(STAMPS_DIR)/%.sha: FORCE
	@mkdir -p $(STAMPS_DIR)
	@{ sha256sum $(INPUTS_$*) && flow/settings_digest.sh $(SECTIONS_$*); } > $@.new || exit 1; \
	    if [ ! -f $@ ]; then mv $@.new $@; touch -d @0 $@; \
	    elif cmp -s $@.new $@; then rm -f $@.new; \
	    else mv $@.new $@; fi

# A stage's output, its log and its run time: $(call stage,NAME,COMMAND)
define stage
@mkdir -p $(BUILD_DIR) $(REPORTS_DIR) $(LOGS_DIR) $(OBJECTS_DIR)
@set -o pipefail; start=$$(date +%s); \
    ( $(2) ) 2>&1 | tee $(LOGS_DIR)/$(1).log; status=$$?; \
    echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS_DIR)/$(1).log; \
    exit $$status
endef

.PHONY: synth floorplan pdn place cts clock-report clock-check grt route eco cascade final ci-place check-place \
    check-floorplan clean-flow grid-drc ir-model

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_2_pdn.odb
pdn:       $(BUILD_DIR)/2_2_pdn.odb
place:     $(BUILD_DIR)/3_2_dplace.odb
cts:       $(BUILD_DIR)/4_cts.odb
grt:       $(BUILD_DIR)/5_1_grt.odb
route:     $(BUILD_DIR)/5_2_route.odb
eco:       $(BUILD_DIR)/5_3_eco.odb
cascade:   $(BUILD_DIR)/5_4_cascade.odb
final:     $(BUILD_DIR)/6_final.gds
ci-place:  $(BUILD_DIR)/3_1_gplace.odb check-place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

INPUTS_1_synth   = $(FLOW_RTL) flow/synth.tcl flow/synth_report.py
SECTIONS_1_synth = Platform Synthesis
$(BUILD_DIR)/1_synth.v: $(STAMPS_DIR)/1_synth.sha
	$(call stage,1_synth,SYNTH_FILES="$(FLOW_RTL)" SYNTH_INCLUDES="$(FLOW_INC)" TMPDIR=/tmp \
	    $(YOSYS) -c flow/synth.tcl)
	$(FLOW_PYTHON) flow/synth_report.py $(OBJECTS_DIR)/synth_stat_hier.json $(DESIGN_NAME) \
	    $(REPORTS_DIR)/synth_cells_by_module.txt

# ------------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ------------------------------------------------------------------------------

INPUTS_2_1_floorplan   = flow/floorplan.py flow/scan.py
SECTIONS_2_1_floorplan = Platform Floorplan
$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v $(STAMPS_DIR)/2_1_floorplan.sha
	$(call stage,2_1_floorplan,$(OPENROAD_PY) flow/floorplan.py)

INPUTS_2_2_pdn   = $(PDN_TCL) flow/common.tcl
SECTIONS_2_2_pdn = "Power grid"
$(BUILD_DIR)/2_2_pdn.odb: $(BUILD_DIR)/2_1_floorplan.odb $(STAMPS_DIR)/2_2_pdn.sha
	$(call stage,2_2_pdn,$(OPENROAD_RUN) $(PDN_TCL))

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Chains are stitched by location once the flops have their global places
INPUTS_3_1_gplace   = flow/global_place.tcl flow/scan.py $(SDC_FUNC) $(SDC_SHIFT)
SECTIONS_3_1_gplace = Placement
$(BUILD_DIR)/3_1_gplace.odb: $(BUILD_DIR)/2_2_pdn.odb $(STAMPS_DIR)/3_1_gplace.sha
	$(call stage,3_1_gplace,$(OPENROAD_RUN) flow/global_place.tcl && \
	    $(OPENROAD_PY) flow/scan.py $(OBJECTS_DIR)/3_1_gplace_unstitched.odb \
	        $(BUILD_DIR)/3_1_gplace.odb $(REPORTS_DIR)/scan_chains.txt)

INPUTS_3_2_dplace   = flow/detail_place.tcl flow/report_timing.tcl
SECTIONS_3_2_dplace = Placement
$(BUILD_DIR)/3_2_dplace.odb: $(BUILD_DIR)/3_1_gplace.odb $(STAMPS_DIR)/3_2_dplace.sha
	$(call stage,3_2_dplace,$(OPENROAD_RUN) flow/detail_place.tcl)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

INPUTS_4_cts   = flow/cts.tcl flow/clock_trunk.tcl flow/clock_cells.tcl flow/corners.tcl flow/report_timing.tcl
SECTIONS_4_cts = "Clock tree"
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_2_dplace.odb $(STAMPS_DIR)/4_cts.sha
	$(call stage,4_cts,$(OPENROAD_RUN) flow/cts.tcl)
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$@

# Insertion, skew and port flops of a stage from the tree on, one corner a session
CLOCK_DB    ?= $(BUILD_DIR)/4_cts.odb
CLOCK_STAGE  = $(basename $(notdir $(CLOCK_DB)))
clock-report: scripts/clock_report.tcl
	$(call stage,clock_$(CLOCK_STAGE)_SS,CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=SS \
	    CLOCK_REPORT=$(REPORTS_DIR)/clock_$(CLOCK_STAGE)_SS.txt $(OPENROAD_RUN) scripts/clock_report.tcl)
	$(call stage,clock_$(CLOCK_STAGE)_FF,CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=FF \
	    CLOCK_REPORT=$(REPORTS_DIR)/clock_$(CLOCK_STAGE)_FF.txt $(OPENROAD_RUN) scripts/clock_report.tcl)

# Clock arrivals on the estimate against a route of the clock nets alone
# (about 45 min and 33 GB at 8 threads, most of it in the router's passes)
CLOCK_PROBE_DB  ?= $(BUILD_DIR)/4_cts.odb
CLOCK_PROBE_DIR ?= $(BUILD_DIR)/clock_probe
.PHONY: clock-probe
clock-probe: scripts/clock_route_probe.sh scripts/clock_route_probe.tcl
	PROBE_DB=$(CLOCK_PROBE_DB) PROBE_DIR=$(CLOCK_PROBE_DIR) PROBE_THREADS=$(NUM_THREADS) \
	    bash scripts/clock_route_probe.sh

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

INPUTS_5_1_grt   = flow/global_route.tcl flow/corners.tcl
SECTIONS_5_1_grt = "Global routing"
$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_cts.odb $(STAMPS_DIR)/5_1_grt.sha
	$(call stage,5_1_grt,$(OPENROAD_RUN) flow/global_route.tcl)

INPUTS_5_2_route   = flow/detail_route.tcl
SECTIONS_5_2_route = "Detailed routing"
$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_grt.odb $(STAMPS_DIR)/5_2_route.sha
	$(call stage,5_2_route,$(OPENROAD_RUN) flow/detail_route.tcl)

# Setup and hold repair on the extracted routes, with the changed nets routed
# again: the repair, with timing data, writes its database and state; the
# route of the changed nets and its checks run in a process without timing
# data, and the timing after it in a third.
INPUTS_5_3_eco_repair   = flow/eco.tcl flow/eco_common.tcl flow/clock_skew_eco.tcl flow/hold_vt_eco.tcl \
    flow/corners.tcl flow/report_timing.tcl
SECTIONS_5_3_eco_repair = "Timing ECO" "Global routing" "Detailed routing"
$(OBJECTS_DIR)/5_3_eco_repaired.odb: $(BUILD_DIR)/5_2_route.odb $(STAMPS_DIR)/5_3_eco_repair.sha
	$(call stage,5_3_eco_repair,$(OPENROAD_RUN) flow/eco.tcl)

INPUTS_5_3_eco   = flow/eco_route.tcl flow/eco_report.tcl flow/eco_common.tcl flow/corners.tcl flow/report_timing.tcl
SECTIONS_5_3_eco = "Timing ECO" "Detailed routing"
# The route runs a process a round: status 3 asks for the next round
$(BUILD_DIR)/5_3_eco.odb: $(OBJECTS_DIR)/5_3_eco_repaired.odb $(STAMPS_DIR)/5_3_eco.sha
	$(call stage,5_3_eco,rm -f $(OBJECTS_DIR)/5_3_eco_resume.odb $(OBJECTS_DIR)/5_3_eco_resume.state && \
	    { status=3; while [ $$status -eq 3 ]; do $(OPENROAD_RUN) flow/eco_route.tcl; status=$$?; done; \
	      [ $$status -eq 0 ]; } && $(OPENROAD_RUN) flow/eco_report.tcl)

# ------------------------------------------------------------------------------
# Fill and GDS
# ------------------------------------------------------------------------------

# The cascade inputs' chains to a faster Vt where hold allows, in place
INPUTS_5_4_cascade   = flow/cascade_trim.tcl
SECTIONS_5_4_cascade = "Cascade trim"
$(BUILD_DIR)/5_4_cascade.odb: $(BUILD_DIR)/5_3_eco.odb $(STAMPS_DIR)/5_4_cascade.sha
	$(call stage,5_4_cascade,$(OPENROAD_RUN) flow/cascade_trim.tcl)

INPUTS_6_final   = flow/final.tcl
SECTIONS_6_final = "Fill and GDS"
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_4_cascade.odb $(STAMPS_DIR)/6_final.sha
	$(call stage,6_final,$(OPENROAD_RUN) flow/final.tcl)

# KLayout reads the LEFs relative to the DEF's folder, so the run-time
# technology file is written next to the DEF with paths from there.
$(OBJECTS_DIR)/klayout.lyt: $(KLAYOUT_TECH)
	@mkdir -p $(OBJECTS_DIR)
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(OBJECTS_DIR)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(OBJECTS_DIR)/klayout.lyt
	$(call stage,6_gds,GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" $(KLAYOUT) -zz \
	    -rd design_name=$(DESIGN_NAME) -rd in_def=$(OBJECTS_DIR)/6_final.def \
	    -rd in_files="$(SC_GDS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(OBJECTS_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py)

# Limits of the main clock on the final layout at SS: insertion, skew, port flops
CLOCK_LIMIT_PS ?= 350 80 47
clock-check: scripts/clock_report.tcl $(VIEWS_STEM)_ss.spef
	$(call stage,clock_check_SS,CLOCK_DB=$(BUILD_DIR)/6_final.odb CLOCK_CORNER=SS \
	    CLOCK_SPEF=$(VIEWS_STEM)_ss.spef CLOCK_LIMITS=1 CLOCK_LIMIT_PS="$(CLOCK_LIMIT_PS)" \
	    CLOCK_REPORT=$(REPORTS_DIR)/clock_6_final_SS.txt $(OPENROAD_RUN) scripts/clock_report.tcl)

# Static drop model of a placed or tree database at TT (IR_DB, by default
# the tree's), fed from the M9 pins, with each cell's worst drop
IR_DB ?= $(BUILD_DIR)/4_cts.odb
ir-model: scripts/ir_model.tcl
	$(call stage,ir_model,IR_DB=$(IR_DB) $(OPENROAD_RUN) scripts/ir_model.tcl)

# The power grid alone, rows filled, through the kit's DRC deck. The GDS is
# streamed from a DEF in the grid's own folder, next to its KLayout file.
GRID_DIR       := $(BUILD_DIR)/grid
GRID_DRC_CORES ?= 4
grid-drc: scripts/grid_gds.tcl
	@mkdir -p $(GRID_DIR)/objects
	ln -sf $(abspath $(BUILD_DIR)/1_synth.v) $(GRID_DIR)/1_synth.v
	$(call stage,grid_gds,GRID_DB=$(BUILD_DIR)/2_2_pdn.odb GRID_DIR=$(GRID_DIR) $(OPENROAD_RUN) scripts/grid_gds.tcl && \
	    $(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	        --output $(GRID_DIR)/objects/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	        --reference-dir $(GRID_DIR)/objects && \
	    GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" $(KLAYOUT) -zz \
	        -rd design_name=$(DESIGN_NAME) -rd in_def=$(GRID_DIR)/objects/6_final.def \
	        -rd in_files="$(SC_GDS)" -rd seal_file="" -rd out_file=$(GRID_DIR)/6_final.gds \
	        -rd tech_file=$(GRID_DIR)/objects/klayout.lyt -rd layer_map="" \
	        -r $(FLOW_HOME)/util/def2stream.py)
	signoff run $(CONFIG) --only drc -D build=$(GRID_DIR) -j $(GRID_DRC_CORES) --out $(GRID_DIR)/signoff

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
