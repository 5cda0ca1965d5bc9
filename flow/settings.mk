# Flow settings for dfa_engine, by stage

# Common
THREADS              ?= 4
PLATFORM_LIB_DIR     := $(PLATFORM_DIR)/lib/NLDM
PLATFORM_LEF_DIR     := $(PLATFORM_DIR)/lef
TECH_LEF             := $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef
MACRO_MASTERS        := fakeram_256x128 fakeram7_256x32 fakeregfile_64x64

# Synthesis
# The first threshold voltage gives the flip-flops, tie cells and clock buffers.
SYNTH_VT             ?= LVT RVT SLVT
SYNTH_ABC_SCRIPT     ?= $(FLOW_HOME)/scripts/abc_speed.script
SYNTH_DONT_USE       ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHL* DLL*
SLVT_MAX_PCT         ?= 28
# ABC's delay target in ps, the clk period rounded down
SYNTH_CLOCK_PERIOD   ?= 1176

# Floorplan
# The core margin must stay a multiple of 2.16 um, the grid the core corners are placed on.
CORE_UTILIZATION     ?= 0.56
CORE_ASPECT          ?= 1.4
CORE_MARGIN          ?= 2.16
MACRO_HALO           ?= 2.0
BANK_CHANNEL         ?= 24.0
WEST_CHANNEL         ?= 16.0
MOUTH_DEPTH          ?= 6.0
TAG_GAP              ?= 0.384
PIN_LAYERS_HORIZONTAL ?= M4 M6
PIN_LAYERS_VERTICAL  ?= M5 M7
TAP_CELL             ?= TAPCELL_ASAP7_75t_L

# Power grid
PDN_M5_WIDTH         ?= 0.12
PDN_M5_PITCH         ?= 5.4
PDN_M6_WIDTH         ?= 0.288
PDN_M6_PITCH         ?= 5.4
PDN_M7_WIDTH         ?= 0.544
PDN_M7_PITCH         ?= 10.8
# M8 and M9 carry power only. Bumps stand 50 um apart, so the macro row's
# current runs up to 30 um along them to a bump; straps every 6.25 um (not
# 12.5) halve that path's resistance and put two straps of each net under a
# 16 um pad. 1.6 um stays under the layers' 2.0 um width limit.
PDN_TOP_WIDTH        ?= 1.6
PDN_TOP_PITCH        ?= 6.25
PDN_DENSE_MACROS     ?= fakeregfile_64x64 fakeram7_256x32

# Placement
PLACE_DENSITY        ?= 0.62
SIGNAL_MIN_LAYER     ?= M2
SIGNAL_MAX_LAYER     ?= M7
CLOCK_MIN_LAYER      ?= M4
# build/grade/grade.mk sets the trunk layers once the grade has been applied.
CLOCK_TRUNK_LAYERS   ?= M5 M6 M7
PLACE_DONT_USE       ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL*
