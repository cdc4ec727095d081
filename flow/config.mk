# Sorell-FRE flow settings, by stage

DESIGN := fre
TOP := fre_top
THREADS := 8
BUILD := build/$(DESIGN)

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SRAM := fakeregfile_128x64
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM).lef
SRAM_LIB := $(LIB_DIR)/$(SRAM).lib

# The first flavour gives the flops, ties and hold buffers.
VT_LIST := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
cell_lef = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(1))_1x_220121a.lef
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
CELL_LEFS := $(foreach vt,$(VT_LIST),$(call cell_lef,$(vt)))
SLOW_LIBS := $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),SS))
SS_LIBS := $(SLOW_LIBS)
FF_LIBS := $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),FF))
PRIMARY_TAG := $(call vt_tag,$(firstword $(VT_LIST)))
SEQ_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_LIST))_SS_nldm_220123.lib

# Cells that no stage may use: the kit's thin and fractional drives, scan flops and clock gates
# (placed on purpose only), and every flop but DFFHQNx1, which has a scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQNx1* DHLx* DLLx*

# synthesis
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
CLOCK_PS := 888.9
# folder of the constraints by mode that every stage reads (D0 makes its own at its period)
SDC_DIR := constraints
TIEHI := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
TIELO := TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
SYNTH_VARS := TOP RTL_FILES VT_LIST DONT_USE CLOCK_PS TIEHI TIELO THREADS

# scan
SCAN_FLOP := DFFHQNx1_ASAP7_75t_$(PRIMARY_TAG)
SCAN_TWIN := SDFHx1_ASAP7_75t_$(PRIMARY_TAG)
SCAN_VARS := SCAN_FLOP SCAN_TWIN

# Chains are stitched after global placement: 15 on core_clk and one on ring_clk, each under
# SCAN_MAX_CHAIN flops, in the order in which the tree builder groups the flops into leaves.
SCAN_CORE_CHAINS := 15
SCAN_MAX_CHAIN := 1000

# floorplan
# The outline was fixed at RTL freeze from a starting utilisation of 52% at 3:2. The core height is
# a whole number of 2.16 um steps (eight rows, 45 M4 tracks) and the width of 0.432 um steps (eight
# sites, nine M5 tracks), so that centred SRAMs and pins fall on the grids.
CORE_WIDTH := 212.544
CORE_HEIGHT := 142.560
CORE_MARGIN := 2.16
WEST_STRIP := 26
EAST_STRIP := 18
MACRO_HALO := 2.16
ROW_MIN_WIDTH := 14
TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
TAP_DISTANCE := 25
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
PIN_LAYER_SIDES := M4
PIN_LAYER_ENDS := M5
# Ports of the ingress unit on the south or north side that are placed at the west end of their side
# (C0). A0 and B0 keep every side's pins in one group.
WEST_END_PORTS :=
FLOORPLAN_VARS := CORE_WIDTH CORE_HEIGHT CORE_MARGIN WEST_STRIP EAST_STRIP MACRO_HALO ROW_MIN_WIDTH \
  TAP_CELL TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_SIDES PIN_LAYER_ENDS WEST_END_PORTS

# power grid
POWER_LAYERS := M8 M9
POWER_M6_PITCH := 5.4
POWER_VARS := POWER_LAYERS POWER_M6_PITCH

# electrical repair
# Nets grew in detailed routing by up to 12% in slew over their placement estimate (run p4), so
# repair before routing keeps SLEW_MARGIN and CAP_MARGIN percent in hand.
SLEW_MARGIN := 20
CAP_MARGIN := 20

# placement
ROOT_GATES := u_gate_encode.u_cell u_gate_peel.u_cell
PLACE_DENSITY := 0.62
CHANNEL_DENSITY := 0.70
# the unit whose registers are fixed beside the west pins ahead of global placement (C0); A0 and B0
# place them with the rest
PORT_REGISTERS :=
PLACE_VARS := SLEW_MARGIN CAP_MARGIN TIEHI TIELO MACRO_HALO DONT_USE ROOT_GATES PLACE_DENSITY CHANNEL_DENSITY SCAN_TWIN SCAN_CORE_CHAINS SCAN_MAX_CHAIN \
  PORT_REGISTERS

# clock tree
# The trunk buffer is of a size that the tree builder does not use, so that it builds below it, and
# CTS_DELAY_STEP (ps) is the delay of one root buffer put ahead of a branch to even it out. The SRAM
# clock pins are held SRAM_ADVANCE ps ahead of the mean register latency at SS, and a register on
# a port path lies within PORT_SKEW ps of it. Margins are in ps.
CTS_BUFFERS := BUFx4_ASAP7_75t_$(PRIMARY_TAG) BUFx8_ASAP7_75t_$(PRIMARY_TAG) BUFx12f_ASAP7_75t_$(PRIMARY_TAG)
CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_$(PRIMARY_TAG)
CTS_TRUNK_BUFFER := BUFx16f_ASAP7_75t_$(PRIMARY_TAG)
CTS_PORT_BUFFER := BUFx6f_ASAP7_75t_$(PRIMARY_TAG)
CTS_DELAY_STEP := 16
SRAM_LEAF_BUFFER := BUFx10_ASAP7_75t_$(PRIMARY_TAG)
# size of an SRAM port clock gate, which drives the leaf buffers of a column of three macros
SRAM_GATE_CELL := ICGx4_ASAP7_75t_R
# A buffer of this master drives each unit's SRAM port gates; empty leaves the gates to the tree builder.
SRAM_GATE_DRIVER :=
SRAM_ADVANCE := 100
PORT_SKEW := 30
SETUP_MARGIN := 5
HOLD_MARGIN := 10
HOLD_CELLS := HB*xp67_ASAP7_75t_$(PRIMARY_TAG)
CTS_VARS := ROOT_GATES SCAN_TWIN SCAN_CORE_CHAINS CTS_BUFFERS CTS_ROOT_BUFFER CTS_TRUNK_BUFFER CTS_PORT_BUFFER CTS_DELAY_STEP SRAM_LEAF_BUFFER SRAM_GATE_CELL \
  SRAM_GATE_DRIVER SRAM_ADVANCE PORT_SKEW SETUP_MARGIN HOLD_MARGIN HOLD_CELLS MACRO_HALO DONT_USE

# routing
# The kit's rows leave M2 crowded with pin access, so it keeps half its tracks in reserve.
ROUTE_ADJUSTMENT := 0.25
ROUTE_ADJUSTMENT_M2 := 0.5
FILL_CELLS := $(foreach vt,$(VT_LIST),FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)) FILLER_ASAP7_75t_$(call vt_tag,$(vt)) \
  DECAPx1_ASAP7_75t_$(call vt_tag,$(vt)) DECAPx2_ASAP7_75t_$(call vt_tag,$(vt)) DECAPx4_ASAP7_75t_$(call vt_tag,$(vt)) \
  DECAPx6_ASAP7_75t_$(call vt_tag,$(vt)) DECAPx10_ASAP7_75t_$(call vt_tag,$(vt)))
# 1 closes the one-site gaps between logic cells in rows with a bare edge at the end of the global
# route stage (C0)
CLOSE_EDGE_GAPS := 0
GROUTE_VARS := CLOSE_EDGE_GAPS
ROUTE_VARS := SLEW_MARGIN CAP_MARGIN ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2 FILL_CELLS SETUP_MARGIN HOLD_MARGIN HOLD_CELLS DONT_USE SCAN_CORE_CHAINS

# timing ECO
# Paths that miss setup by less than ECO_MARGIN ps take SLVT twins of their cells, in up to
# ECO_ROUNDS rounds.
ECO_ROUNDS := 5
ECO_MARGIN := 5
# Paths that miss hold at FF by less than ECO_HOLD_MARGIN ps take slower twins where setup allows.
# The margin is kept for the chip's flat timing, in which hold inside a block reads a few ps worse.
ECO_HOLD_MARGIN := 5
ECO_VARS := ECO_ROUNDS ECO_MARGIN ECO_HOLD_MARGIN RCX_RULES

# final database and GDS
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
GDS_FILES := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
# The SRAM is an abstract with no layout of its own.
GDS_ALLOW_EMPTY := $(SRAM)
FINAL_VARS := RCX_RULES GDS_FILES GDS_ALLOW_EMPTY
