# kudu_dde flow settings

# Platform
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Libraries: LVT is the base flavour, SLVT is allowed up to a quarter of the cells
lib_dir = $(PLATFORM_DIR)/lib/NLDM
vt_libs = $(foreach vt,$(1),$(lib_dir)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(lib_dir)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
  $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)
export SLOW_LIB_FILES = $(call vt_libs,LVT SLVT,SS)
export FAST_LIB_FILES = $(call vt_libs,LVT SLVT,FF)
export MACRO_LIB_FILES = $(lib_dir)/fakeram_256x128.lib $(lib_dir)/fakeregfile_64x64.lib

# Synthesis
# The small x1p and xp sizes crowd the pins, and DFFHQx4 has no scan twin.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF* DFFASRHQN* DFFL* DHLx* DLLx*
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L

# Floorplan
# The outline is fixed at RTL freeze from the routed cell area of run r1 (21,013 um2 without fill, decap and tap
# cells) and the macro area, at 58% utilization and 2:1.
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.5
export CELL_AREA_ESTIMATE = 21013
export CORE_MARGIN = 2.16
export PLACE_SITE = asap7sc7p5t

# Macro placement
export SOUTH_BAND_HEIGHT = 22
export MACRO_CHANNEL = 15.12
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_ORIENTATIONS = R0 MY

# Pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export SOUTH_PIN_PITCH = 0.32
export WEST_PIN_PITCH = 0.48

# Taps and power grid
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25

# Each strap set is width, spacing, pitch and offset in um, for a VDD and VSS pair. M7 links M6 to the mesh, at the
# mesh's pitch, and the macros get M5 straps of their own at a fine pitch over their M4 supply pins.
export PDN_M5_STRAPS = 0.12 0.072 5.4 0.3
export PDN_M6_STRAPS = 0.288 0.096 5.4 0.513
export PDN_M7_STRAPS = 0.288 0.096 10.8 2.7
export PDN_M8_STRAPS = 1.6 1.0 10.8 2.0
export PDN_MACRO_M5_STRAPS = 0.12 0.072 1.08 0.3
# Halo of the macros' grid, x and y in um: the core's straps stop there, and must reach the rails of the rows beside
# each macro row, which end at the rows' halo.
export MACRO_GRID_HALO = 1.08 0.54
export PDN_M9_STRAPS = 1.6 1.0 10.8 2.0

# Scan
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_CHAINS = 24

# Placement
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Scan stitching
# Chains run as a serpentine through bands of eight rows, in strips of equal flop count from west to east.
export SCAN_BAND_HEIGHT = 2.16
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_ENABLE_LEAF_BUFFER = BUFx4f_ASAP7_75t_L
export SCAN_ENABLE_LEAF_FANOUT = 32
export SCAN_ENABLE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export SCAN_ENABLE_TRUNK_FANOUT = 8

# Clock trees
# Clock wires are estimated on M5, which has 19 ohm/um, against the platform's 51 for every clock wire.
# Leaf clusters of at most 32 registers and double spacing on the upper half of the levels took the mean insertion
# delay at SS from 369 to 345 ps and the hold buffers from 14,570 to 11,146 (trials V1 to V3 of run r3).
# The tree builder aims the leaves at the slew given, and builds the levels above them in one of two ways: as a tree of
# its own fanout, or, where it judges the tree deep, by joining buffers that lie far apart in twos to fours, which
# reaches the registers sooner. Which way it takes follows from the settings and the netlist. At 60 ps it built the
# netlist of release 1.1 the second way and that of release 1.2 the first way, which clocked every class of register
# (ungated, behind one gate, behind two) 44 to 52 ps later on average at the tree stage. At 50 ps it builds release
# 1.2 the second way, at 331 to 366 ps against 394 to 432 ps at 60 ps (runs/r11_tree_trials.rst).
export CTS_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_MAX_SKEW = 30
export CTS_CLUSTER_SIZE = 32
export CTS_NDR = half
export CTS_MAX_SLEW = 50
# Each clock gate is split into copies at clusters of its registers, no larger than the count and span (um) given,
# and each copy is sized as given. The large DC gates are barred from the tree stage on.
export CLOCK_GATE_CLUSTER_SIZE = 24
export CLOCK_GATE_CLUSTER_SPAN = 30
export CLOCK_GATE_SIZE = ICGx5
export CLOCK_GATE_DONT_USE = ICG*DC_ASAP7*
# On the routed design, clock gates whose enable has less setup slack at SS than this (ps) take SLVT.
export GATE_ENABLE_SLACK = 40
# Each SRAM clock pin hangs on the tree through a small buffer at the tap and a large one at the pin. The tap may lie up
# to the reach (um) from the pin, and the two buffers with their wire take about the delay given (ps, slow corner).
export SRAM_CLOCK_LEAD = 60
export SRAM_CLOCK_REACH = 160
export SRAM_CLOCK_TAP_BUFFER = BUFx8_ASAP7_75t_SL
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export SRAM_CLOCK_BUFFER_DELAY = 55
# Port registers are clocked this far ahead of the mean arrival, so that inputs with no minimum delay hold.
export PORT_CLOCK_LEAD = 15
export HOLD_SLACK_MARGIN = 5
# The kit's hold cells serve hold repair only.
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Routing
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS
export GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
