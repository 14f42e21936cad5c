# DESIGN
export DESIGN_NAME = btb
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR = build/btb
export THREADS = 8

# LIBRARIES
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export LEF_DIR = $(PLATFORM_DIR)/lef
export MACRO_MASTERS = fakeram_256x64 fakeregfile_128x64
export SITE = asap7sc7p5t

# SYNTHESIS
# Flops come from the first flavour. SLVT is kept out of synthesis and only
# placement repair may use it.
export SYNTH_CORNER = SS
export SYNTH_VTS = L R
export CLOCK_PERIOD_PS = 1111
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export TIE_CELLS = TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L
export BUFFER_CELL = BUFx2_ASAP7_75t_L A Y

# FLOORPLAN
# The outline is frozen, since the neighbours place their pins against it.
# Its core is the one that the netlist of the RTL freeze gave at 52%
# starting utilization and an aspect ratio of 1.2. The floorplan check
# holds a later netlist within a point of that utilization.
export CORE_WIDTH = 228.42
export CORE_HEIGHT = 190.35
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.2
export CORE_MARGIN = 2.16
export CHANNEL_WIDTH = 10
export MACRO_HALO = 1.08
export TAP_DISTANCE = 25

# PINS
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_LAYERS_VERTICAL = M5 M7

# POWER GRID
export SIGNAL_LAYERS = M1 M2 M3 M4 M5 M6 M7
export SUPPLY_PIN_LAYER = M9

# PLACEMENT
export PLACE_VTS = L R SL
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export TIMING_REWEIGHT_OVERFLOW = 40
export SLVT_LIMIT_PCT = 35
export SETUP_MARGIN_PS = 0

# SCAN
export SCAN_CHAINS = 8
