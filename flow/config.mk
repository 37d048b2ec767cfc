# SPEED GRADE
# The layout is built for the 1000 MHz grade (constraints/ttag_grades.tcl), and
# the 850 MHz grade's sign-off times the same database with its own budgets.
export GRADE := 1000

# PLATFORM
export DESIGN_NAME := ttag
export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Synthesis and placement use RVT and LVT cells. SLVT cells join from the
# clock tree stage on, where timing repair may swap a cell on a path below the
# setup margin to its SLVT twin. The project's SLVT check measures the share
# against the specification's 25% on every database.
SYNTH_VT_TAGS := R L
VT_TAGS := R L SL
vt_libs = $(foreach vt,$(VT_TAGS),$(subst VT,$(vt)VT,$(1)))
synth_vt_libs = $(foreach vt,$(SYNTH_VT_TAGS),$(subst VT,$(vt)VT,$(1)))

CORNER_LIBS = $(LIB_DIR)/asap7sc7p5t_AO_VT_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_VT_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_VT_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_VT_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_VT_$(1)_nldm_220123.lib

MACRO_NAMES := fakeram_256x128 fakeram7_64x28
export MACRO_LIB_FILES := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export MACRO_LEF_FILES := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)

export SLOW_LIB_FILES := $(call vt_libs,$(call CORNER_LIBS,SS)) $(MACRO_LIB_FILES)
export SYNTH_LIB_FILES := $(call synth_vt_libs,$(call CORNER_LIBS,SS)) $(MACRO_LIB_FILES)
# These are the files that sign-off reads at FF. The kit's SIMPLE RVT FF file
# of the 211120 name links to its 250407 release, whose XOR, XNOR and half
# adder arcs differ from the SS view's, so final hold at FF is timed with this
# list alone.
export FAST_LIB_FILES := $(call vt_libs,$(call CORNER_LIBS,FF)) $(MACRO_LIB_FILES)

export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF_FILES := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# SYNTHESIS
# DFFHQx4 has no scan twin, so flops map to DFFHQNx1 and the scan swap to SDFHx1 is like for like.
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*
export SYNTH_DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export TIEHI_CELL := TIEHIx1_ASAP7_75t_R
export TIELO_CELL := TIELOx1_ASAP7_75t_R

# FLOORPLAN
# Core outline of the RTL freeze at bc2c565: 50% starting utilization, 1.4 tall to wide.
export CORE_WIDTH := 130.140
export CORE_HEIGHT := 182.250
export CORE_MARGIN := 2.16
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R
export MACRO_HALO := 2.0
export DATA_CHANNEL := 16.0
export TAG_SPACING := 4.0
export PIN_LAYER_HORIZONTAL := M4
export PIN_LAYER_VERTICAL := M5
# Spare groups: columns at most 20 um apart, rows 32 um, so that no site lies
# farther than 27 um from a group's centre (3 um inside the 30 um reach).
export SPARE_PITCH_X := 20
export SPARE_PITCH_Y := 32
export SPARE_REACH := 27

# ROUTING LAYERS
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MIN_CLOCK_LAYER := M4

# PLACEMENT
export PLACE_DENSITY := 0.62
export MAX_FANOUT := 24
# Flops keep the size synthesis gave them until the scan swap has replaced them.
# SLVT cells stay out of the placement stage's electrical repair.
export REPAIR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*
export DONT_USE_CELLS := $(REPAIR_DONT_USE) *_SL
export SCAN_FLOP := SDFHx1
export PLAIN_FLOP := DFFHQNx1

# SCAN
export SCAN_CHAINS_CLK := 16
export SCAN_PORT_BUFFER := BUFx2_ASAP7_75t_R

# CLOCK TREE AND REPAIR
export CTS_GATE_CELL := ICGx5_ASAP7_75t_L
export CTS_GATE_FANOUT := 12
export CTS_GATE_SIZES := ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
export CTS_FLOP_FANOUT := 12
export CTS_LEAF_SPAN := 25
export CTS_FLOP_LEAF_CELLS := BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_SRAM_LEAF_CELLS := BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_TREE_FANOUTS := 4 4 4
export CTS_TAP_PASSES := 3
export CTS_TAP_MAX_CELLS := 10
export CTS_MACRO_KEEPOUT := 5.0
export CTS_TAP_CELLS := BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# Taps take 3 fF of load per unit of drive. At 2 fF the tree stage read the
# same skew and latest sink (trials t24 and t25) with 25 BUFx16f taps where
# 3 fF leaves 18, and 18 BUFx6f where it leaves 68.
export CTS_TAP_MAX_CAP := 48
export CTS_TRUNK_CELL := BUFx16f_ASAP7_75t_L
# At the root's 18 fF a BUFx16f is faster than a BUFx24 (design review C13).
export CTS_ROOT_CELL := BUFx16f_ASAP7_75t_L
export CTS_ARM_OFFSET := 0.15
export CTS_BUFFERS := BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 24
export CTS_CLUSTER_DIAMETER := 40
export CTS_SIZE_LATE := 8
export CTS_SIZE_EARLY := 20
export CTS_BALANCE_ROUNDS := 5
export PORT_BUFFER_CELLS := BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
export PORT_BUFFER_CAP := 5
export SETUP_MARGIN := 10
export TNS_END_PERCENT := 100
export ECO_SETUP_MARGIN := 22
export ECO_HOLD_MARGIN := 8
# The SS session repairs hold with the kit's hold buffers, which the dont-use
# list keeps out of every other repair. repair_timing takes the one of most
# delay for its area, HB4xp67 (about 70 ps at SS and 34 ps at FF, against 25
# and 13 ps for a BUFx2). The FF session keeps BUFx2, because it cannot see
# SS setup. On the tree stage's database, a hold margin of 8 ps took 334 of
# them at SS and then 1,152 BUFx2 at FF, where BUFx2 alone took 2,073 at FF.
export HOLD_BUFFER_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# The FF session timed the nets that its repair changes by placement
# estimate, which in run 9's second round put 5.7 ps more delay on one path
# to a data SRAM set bit than the extraction did (sign-off +2.6 ps at FF), so
# run 10 repaired to 12 ps. The last round now times those nets with no wire,
# a lower bound, and the final stage's FF timing from the extraction is held
# to sign-off's within 2 ps. Run 12 repaired to 8 ps (the 5 ps target, those
# 2 ps and 1 ps of rounding): the flow's FF hold then equalled sign-off's, but
# its worst path kept +5.7 ps against its session's +8.7 ps, since the route
# after the repair changed the coupling of a net beside the repaired ones,
# which the lower bound does not cover. 9 ps covers the 5 ps target, those
# 3 ps and 1 ps of rounding; the agreement of 0.0 ps in run 12 needs none.
export ECO_FAST_HOLD_MARGIN := 9
# The size balance after routing makes a leaf stronger only when its latest
# sink is 14 ps past the median leaf. On run 12's routed database, with the
# trunk balance below, 6 ps gave 57.9 ps of skew and 14 ps 60.9 ps, but 6 ps
# made about 60 leaves stronger and put 0.10 mW more on the clock network
# (4.12 against 4.02 mW, OpenSTA at SS with the clock's own activity), where
# run 12 left 0.06 mW under the 43.2 mW power target; and each resized leaf's
# clock net is routed again after the balance has timed it.
export ECO_SIZE_LATE := 14
export ECO_SIZE_EARLY := 20
export ECO_BALANCE_ROUNDS := 3
# Trunk balance on the extracted parasitics (flow/clock_sizing.tcl). Run 12's
# project skew check read 79.7 ps, from gate pins at 186.2 ps in the
# north-west arm to registers at 265.9 ps in the east arm, whose level-2
# outputs arrived 21 ps after the north-west arm's. The window of 60 ps keeps
# 10 ps of the 70 ps skew target for the second round's route; a step adds at
# most about 6 ps, so a buffer is made weaker only while its latest sink has
# 10 ps of room. The slew limit keeps 10 ps of the 60 ps clock-path limit;
# BUFx5 on a level-1 buffer of run 12 read 61.7 ps, BUFx8 44.2 ps. On run
# 12's routed database and its first extraction, before any ECO route, the
# two passes took the sinks from 186.6-261.0 ps (74.4 ps) to 203.6-261.5 ps
# (57.9 ps) with a window of 60 ps; windows of 55 and 50 ps stopped at 62.6
# and 62.9 ps, since the greedy steps then used up the early branches' room.
# The size balance's third round follows the trunk's changes; run 12's
# second round still resized 28 cells.
export ECO_TRUNK_SIZES := BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export ECO_TRUNK_WINDOW := 60
export ECO_TRUNK_ROOM := 10
export ECO_TRUNK_SLEW := 50
export ECO_TRUNK_ROUNDS := 6
# A tap whose sinks are all early may take BUFx4f after routing. In run 12
# the earliest gate pins stood behind taps that were already BUFx6f.
export ECO_TAP_WEAKEST := BUFx4f_ASAP7_75t_L

# FINISHING
# Fill goes in after routing, where decap cells could break spacing to the
# wires, so only plain fillers are used.
export FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export GDS_FILES := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit's fakeram macros have no layout, so they stream as empty cells.
export GDS_ALLOW_EMPTY := fakeram.*
