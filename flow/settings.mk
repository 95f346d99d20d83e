# ==============================================================================
# settings.mk    Flow settings for skagway_opd, by stage
# ==============================================================================

export DESIGN_NAME      = skagway_opd
export DESIGN_LEVEL     = opd
export BUILD_DIR        = build/opd
export REPORTS_DIR      = build/opd/reports
export LOGS_DIR         = build/opd/logs
export OBJECTS_DIR      = build/opd/objects
export NUM_THREADS      = 6

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

FLOW_HOME              ?= /opt/orfs/flow
export PLATFORM_DIR     = $(FLOW_HOME)/platforms/asap7
export LIB_DIR          = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SITE             = asap7sc7p5t

# LVT is primary (flops, taps, ties), RVT second. SLVT is kept out of
# synthesis and placement, and serves only the clock trunk, taps and gate
# clones and the timing repair from the tree on, so that its share stays far
# below the 25% standby limit.
export VT_TAGS          = L R SL
export VT_PRIMARY       = L
export SLVT_CELLS       = *_ASAP7_75t_SL

export MACRO_NAMES      = fakeram_256x128 fakeregfile_64x64 fakeram7_64x28
export MACRO_LEFS       = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS       = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)

export SC_LEFS          = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
vt_name                 = $(if $(filter SL,$(1)),SLVT,$(1)VT)
sc_libs                 = $(foreach vt,$(VT_TAGS), \
                            $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
                            $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)

# The clock-gate and reset-synchronizer cells are instantiated as RVT
seq_rvt                 = $(if $(filter R,$(VT_TAGS)),,$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib)
export LIBS_SS          = $(call sc_libs,SS) $(call seq_rvt,SS) $(MACRO_LIBS)
export LIBS_FF          = $(call sc_libs,FF) $(call seq_rvt,FF) $(MACRO_LIBS)
export SEQ_PRIMARY_LIB  = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

export SDC_FUNC         = constraints/opd_func.sdc
export SDC_SHIFT        = constraints/opd_shift.sdc

# Flops without a scan twin, the platform's weak and fractional cells, scan
# flops and clock gates (both are placed on purpose, never by mapping)
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
                          DFFLQN* DFFHQNx2* DFFHQNx3* DHL* DLL* DFFASRHQN*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_PERIOD_PS  = 941
export SYNTH_FLOP       = DFFHQNx1_ASAP7_75t_$(VT_PRIMARY)
export SYNTH_KEEP_CELLS = ICGx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
export SYNTH_TIEHI      = TIEHIx1_ASAP7_75t_$(VT_PRIMARY) H
export SYNTH_TIELO      = TIELOx1_ASAP7_75t_$(VT_PRIMARY) L
export SYNTH_BUFFER     = BUFx2_ASAP7_75t_$(VT_PRIMARY) A Y
export SYNTH_DRIVER     = BUFx2_ASAP7_75t_$(VT_PRIMARY)
export SYNTH_LOAD_FF    = 3.898
export SYNTH_ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_speed.script
export SYNTH_EXTRA_MAP  = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Cells with their scan flops, taps and macros over the core
export CORE_UTILIZATION = 53
export ASPECT_RATIO     = 1.25

# Die outline fixed at RTL freeze (commit 18c9fdc, run r05), where 53% and
# 1.25 gave it. Later netlists keep it and change the utilization instead.
export DIE_OUTLINE_UM   = 186.624 233.280

# Sample buffers stand in a row at the north edge, each with a logic channel
# on its west side. The estimate SRAM hangs under sample buffer 3, two M4
# pin pitches lower than abutment: abutted, the lowest pin of the buffer lay
# 48 nm from the SRAM's M4 obstruction against the 72 nm spacing rule, so
# no wire could leave it cleanly.
export MACRO_ORIENT     = R0
export MACRO_HALO       = 1.0
export CHANNEL_MIN      = 16.0
export ESTIMATE_GAP     = 0.096
export EAST_BAND        = 18.0
export ROW_SEGMENT_MIN  = 14.0
export SOUTH_PIN_CLEAR  = 12.0
export SOUTH_MACRO_GAP  = 16.0

# Pin layers and pitches (um)
export PIN_LAYER_H      = M4
export PIN_LAYER_V      = M5
export PIN_PITCH_EDGE   = 0.192
export PIN_PITCH_NORTH  = 0.288
export PIN_PITCH_SOUTH  = 0.960
export PIN_BAND_SOUTH   = 4.0
export PIN_LENGTH       = 0.240

export TAP_CELL         = TAPCELL_ASAP7_75t_$(VT_PRIMARY)
export TAP_DISTANCE     = 25

export SCAN_FLOP        = SDFHx1
export SCAN_CHAINS      = 8

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export PDN_TCL          = flow/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export PLACE_PAD             = 1

# Each timing-driven iteration rebuffers all 110,000 driver pins, about 20
# minutes, even when its repairs are virtual, so it stays off by default.
export GPL_TIMING_DRIVEN     = 0
export GPL_KEEP_RESIZE       = 0.0
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Clock wires are estimated on M5 (19 ohm/um) instead of the platform's 51
export CLOCK_WIRE_LAYER      = M5

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The main clock's trunk runs from its pin to the core centre with a repeater
# at most every CTS_TRUNK_SPACING um, then branches to a grid of region taps.
# The trunk, the taps and the gate clones are SLVT. The tree builder adds
# only the leaf trees below the free taps, port taps and gates.
export CTS_TRUNK_CLOCK      = clk
export CTS_TRUNK_BUFFER     = BUFx16f_ASAP7_75t_SL
export CTS_TRUNK_SPACING    = 120
export CTS_TAP_COLUMNS      = 4
export CTS_TAP_ROWS         = 4
export CTS_CLOCK_GATES      = ICG*

# Every clock gate is cloned once for each cluster of this many registers,
# and a region's free registers get a free tap for each such cluster. ICGx1
# is the only clock gate that the scan flush models.
export CTS_GATE_CELL        = ICGx1_ASAP7_75t_SL
export CTS_GATE_CLUSTER     = 300

# Branches are padded by delay buffers of about CTS_DELAY_STEP_PS each, so
# that the latest register arrives by CTS_INSERTION_PS at SS on the estimate.
# This is the 350 ps limit itself, because the estimate reads the routed tree
# late (below), which leaves the margin for routing. A gate may follow the free
# registers of its own unit by up to CTS_UNIT_ALIGN_PS. A gate or SRAM later
# than its target by more than CTS_EXPRESS_LATE_PS joins the trunk higher up.
#
# The estimate reads the routed tree late: by 26 ps on the mean in r15 (13 to
# 40 ps at the flops, full route and extraction), and by 52 ps with a 4.9 ps
# standard deviation against a route of the clock nets alone (r16 probe),
# where scaling the clock wire's resistance took the mean off but widened the
# spread (6.5 ps at half the resistance). The error is thus mostly a common
# offset. At 330 ps the common target fell to 280 ps, below the natural
# arrival of nearly every branch (289 to 341 ps in r16), so no branch was
# padded, 12 express feeds slowed the whole trunk by about 20 ps, and the
# flops spread from 273 to 379 ps. At 350 ps, about 325 ps routed, the
# target rises above most branches and they are padded to it.
export CTS_INSERTION_PS     = 350
export CTS_UNIT_ALIGN_PS    = 20
export CTS_EXPRESS_LATE_PS  = 40
export CTS_DELAY_BUFFER     = BUFx4_ASAP7_75t_$(VT_PRIMARY)
export CTS_DELAY_STEP_PS    = 20

# The SRAMs are clocked after the registers as useful skew. Setup into them
# is short (reg_to_macro -34 ps after global routing in r05) while their
# outputs have 230 ps to spare, and their inputs need 50 ps of hold at every
# corner, which each ps of this skew adds to. At 40 ps this offset alone set
# the common target (CTS_INSERTION_PS less the tolerance and the offset);
# in r16 reg_to_macro had 12.8 ps to spare after global routing at 40 ps.
export CTS_SRAM_LATE_PS     = 20

# The cascade input registers are clocked ahead of the mean, so that hold
# behind casc_in needs fewer buffers. Each ps ahead also adds to the setup
# side, and the port registers' limit is 47 ps from the mean.
# The cascade output registers are clocked early by the same amount, which
# the output side of the cascade budget gains directly (220 ps against the
# 200 ps design target in r06).
#
# At 25 ps (r15) the routed port registers arrived 44 ps before the mean of
# all flops (limit 47 ps), and they were the early end of the 93.8 ps skew
# among the flops (limit 80 ps), while the cascade sides had about 35 ps to
# spare against 200 ps (r10). 15 ps takes about 10 ps off both figures.
export CTS_EARLY_PORTS      = casc_in*
export CTS_EARLY_OUTPUTS    = casc_out*
export CTS_PORT_EARLY_PS    = 15

# SLVT leaf buffers take about 20 ps off every branch at SS
export CTS_ROOT_BUFFER      = BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS          = BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE     = 30
export CTS_CLUSTER_DIAMETER = 50

# Clock cells that draw more than CTS_ALIGN_MIN_UA are moved onto the core's
# M5 strap pairs (flow/clock_cells.tcl), looking up to CTS_ALIGN_ROW_REACH
# rows either way along a pair. In r13's tree 1,253 cells drew more.
export CTS_ALIGN_MIN_UA     = 2.0
export CTS_ALIGN_ROW_REACH  = 4

# Hold is repaired to the SDC's 8 ps plus this margin at both corners, which
# covers the moves that routed parasitics and flat timing make.
export HOLD_MARGIN_PS       = 8

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# M2 and M3 also carry the pin access of every cell, so the router gets
# little of them and long nets rise to M4 and M5. At 0.45 and 0.35 the global
# routes still used 43% and 50% of the M2 and M3 capacity that the router saw,
# and M4 to M7 at most 17%. At 0.65 and 0.5 the routes' demand on M2 and M3
# falls by 24% and 12%, M4 and M5 reach 23% and 18%, and the wire grows by
# 0.4% with no overflow. M6 is the only horizontal layer over the SRAMs, so
# it keeps the most.
export GRT_LAYER_ADJUSTMENTS     = M2 0.65 M3 0.5 M4 0.2 M5 0.15 M6 0.1 M7 0.1
export GRT_CONGESTION_ITERATIONS = 100

# Setup is repaired to this margin on the global routes. The hold buffers,
# legalization and incremental routes after the repair took 15 ps back.
export GRT_SETUP_MARGIN_PS       = 20

# Hold is repaired here to the tree's margin. In r13 the worst hold fell
# from +4.0 ps at this stage to -9.0 ps on the extracted routes, and the ECO
# stage needed 394 hold buffers. A 20 ps margin here (r15) found 10,323
# endpoints short of it and had not ended its first iteration after 45
# minutes, and 15 ps had run over 20 minutes in an earlier run, so the ECO stage
# repairs that loss on the routes.
export GRT_HOLD_MARGIN_PS        = 8

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The router ends after this iteration (the first is iteration 0), or when
# no violation is left. In r09 iterations 6 and 7 took 19 minutes each on 72
# markers that the trunk's old rule made and the router could not remove. In
# r13 the last iterations took about a minute each on 17 markers, nine of
# them on the trunk, so the later iterations cost little once the trunk's
# rule is fixed.
export DRT_END_ITERATION    = 10

# Detailed routing and the ECO's routing run alone on the machine, pinned to
# this thread count so that a rerun repeats the same wires. At 8 threads
# (r15) the router took 2 h 42 min and held 40.2 GB; 12 threads use more of
# the 15 cores while the router is alone.
export ROUTE_THREADS        = 12

# ------------------------------------------------------------------------------
# Timing ECO
# ------------------------------------------------------------------------------

export RCX_RULES            = $(PLATFORM_DIR)/rcx_patterns.rules

# Setup repair works on every failing endpoint for at most this many passes
export ECO_TNS_PERCENT      = 100
export ECO_SETUP_PASSES     = 50

# Setup is repaired to this margin, since the sign-off extraction takes its
# own via resistances and may read a few ps worse than the stage's own
export ECO_SETUP_MARGIN_PS  = 5

# Hold is first repaired by Vt swaps in place (flow/hold_vt_eco.tcl), to
# HOLD_MARGIN_PS, on cells whose setup slack stays at or above this margin,
# in at most this many rounds. Hold buffers, which need a route, then go
# only where the slack is still below ECO_HOLD_BUFFER_MARGIN_PS: the ECO
# reads the routed extraction, so only the sign-off extraction's own
# resistances remain to cover.
# A cell is chosen only with the margin plus ECO_HOLD_VT_STEP_COST_PS of
# setup slack, about what one Vt step costs a scan flop's clock-to-output
# at SS.
export ECO_HOLD_VT_SETUP_MARGIN_PS = 15
export ECO_HOLD_VT_STEP_COST_PS    = 25
export ECO_HOLD_VT_ROUNDS          = 4
export ECO_HOLD_BUFFER_MARGIN_PS   = 3

# Cells the hold repair by Vt swaps never slows: the casc_out flops, whose
# clock-to-output is the east side of the cascade budget
export ECO_HOLD_VT_KEEP            = u_cascade.casc_out*

# Clock skew among the flops is repaired on the routed tree to this target by
# Vt swaps of early leaf buffers (limit 80 ps at SS; the sign-off extraction
# and the hold buffers may move the arrivals by a few ps), in at most this
# many rounds
export ECO_SKEW_TARGET_PS   = 74
export ECO_SKEW_ROUNDS      = 4

# The signal nets named in the routed input's markers are routed again in
# the ECO's route (1), or left as they are (0)
export ECO_REROUTE_MARKER_NETS = 1

# Routing rounds, the first included, before a DRT-1231 stop fails the stage
export ECO_ROUTE_ROUNDS     = 4

# check_drc after each round covers the routed nets' guides and pins widened
# by this margin, far beyond the reach of any spacing rule, and not the
# whole die
export ECO_CHECK_MARGIN_UM  = 1.0

# ------------------------------------------------------------------------------
# Cascade trim
# ------------------------------------------------------------------------------

# The cells of each cascade input's chain go to a faster Vt, one step at a
# time, while the west figure is above this, and as long as hold keeps
# HOLD_MARGIN_PS plus this guard at SS, TT and FF (the sign-off run picks
# its reference register one corner at a time). The design target is 200 ps
# at SS. This stage reads the ports behind the SDC's driving cell; the
# hand-off model at a 50 ps input slew read casc_in[65] 6.8 ps higher in
# r16 (239.5 against 232.7 ps), and two instances 1.2 mm apart, whose
# repeated route drives the port with a slower edge, 11.8 ps higher
# (244.5 ps). The stage aims 20 ps under the target, which leaves 8 ps
# beyond the larger of the two.
# The east side swaps the inverter and output buffer after each casc_out
# flop the same way, while the port's own hold keeps that margin.
export CASC_TRIM_PORTS          = casc_in*
export CASC_TRIM_EAST_PORTS     = casc_out*
export CASC_TRIM_TARGET_PS      = 180
export CASC_TRIM_HOLD_GUARD_PS  = 4

# ------------------------------------------------------------------------------
# Fill and GDS
# ------------------------------------------------------------------------------

# Plain fillers of each Vt, which carry only the M1 rails. They go in after
# routing, where the decap cells' own M1 could come too close to pin access.
export FILL_CELLS           = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export KLAYOUT_TECH         = $(PLATFORM_DIR)/KLayout/asap7.lyt
export SC_GDS               = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The SRAMs are abstracts with no layout in the kit
export GDS_ALLOW_EMPTY      = fake.*
