DESIGN = smem
BUILD_DIR = build/$(DESIGN)
THREADS = 8

# PLATFORM
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_NAME = fakeregfile_128x64
SITE = asap7sc7p5t
TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
LAYER_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# LIBERTY
# Arguments: threshold (LVT, RVT, SLVT) and corner (SS, FF, TT).
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
# The macro has a typical view only, so both corners read it and its paths carry a wider derate.
MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(call vt_libs,$(vt),SS)) $(MACRO_LIBS)
FAST_LIBS = $(foreach vt,LVT RVT SLVT,$(call vt_libs,$(vt),FF)) $(MACRO_LIBS)

# CONSTRAINTS
SDC_FUNC = constraints/func.sdc
SDC_SHIFT = constraints/shift.sdc

# SYNTHESIS
# LVT is the base. SLVT is left to timing repair, which is held to the share of SLVT cells.
SYNTH_MAP_LIBS = $(call vt_libs,LVT,SS)
SYNTH_DFF_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_BLACKBOX_LIBS = $(call vt_libs,RVT,SS) $(call vt_libs,SLVT,SS) $(MACRO_LIBS)
SYNTH_CLOCK_PS = 1000
SYNTH_ABC_SCRIPT = flow/abc_delay.script
SYNTH_LATCH_MAP = $(PLATFORM_DIR)/yoSys/cells_latch_L.v
TIE_HIGH = TIEHIx1_ASAP7_75t_L H
TIE_LOW = TIELOx1_ASAP7_75t_L L
SYNTH_BUFFER = BUFx2_ASAP7_75t_L A Y
# DFFHQx4 and DFFLQx4 have no scan twin with the same output, and latches and scan or gate cells
# are placed only by the scan script or the RTL.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFHQNx2* DFFHQNx3*

# FLOORPLAN
UTILIZATION = 0.47
ASPECT_RATIO = 2.5
# Frozen with the RTL. It is what the utilization and aspect ratio above give for the frozen netlist.
OUTLINE_UM = 260.064 104.220
MACRO_HALO_UM = 2.0
CORE_MARGIN_UM = 1.08
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE_UM = 25

# PINS
PIN_ORDER = flow/pin_order.txt
PIN_LAYERS_SOUTH = M5 M7
PIN_LAYERS_NORTH = M5 M7
PIN_KEEPOUT_UM = 0.10

# POWER GRID
PDN_RAIL_PITCH_UM = 0.54
PDN_M5_WIDTH_UM = 0.12
PDN_M5_PITCH_UM = 10.8
PDN_MACRO_M5_PITCH_UM = 2.16
PDN_M8_WIDTH_UM = 0.6
PDN_M8_PITCH_UM = 10.8
PDN_M9_WIDTH_UM = 1.6
PDN_M9_PITCH_UM = 10.8
PDN_MACRO_SOUTH_HALO_UM = 0.3

# SCAN
SCAN_CHAINS = 16
SCAN_FLOP = SDFHx1_ASAP7_75t_L
SCAN_LOCKUP = DLLx1_ASAP7_75t_L
SCAN_BUFFER = BUFx2_ASAP7_75t_L
SCAN_SYNC_MODULES = smem_sync smem_reset_sync

# PLACEMENT
PLACE_DENSITY = 0.60
# Depth of the south port band and the most that global placement may fill it, in percent of its area
# (a partial blockage): 60 left it a third full against a half without (placement trials on pass-2's
# netlist), with room for the port buffers, delay cells and hold buffers that come after.
PORT_BAND_UM = 10
PORT_BAND_DENSITY_PCT = 60
PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* ICG* SDFL*
SLEW_MARGIN_PCT = 20
CAP_MARGIN_PCT = 20
MAX_FANOUT = 24

# GLOBAL ROUTE
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
# Reserve of each layer for the detailed router. At a flat 25% the middle cut ran short of horizontal
# tracks (367 overflow on M2, M4 and M6 after five rounds, run pass-1) while M7 was 18% used. M4 and
# M6 have little pin access to serve, so they keep less (32 overflow after five rounds).
LAYER_ADJUSTMENT = M2 0.25 M3 0.25 M4 0.15 M5 0.25 M6 0.10 M7 0.25
