# Tool commands and options

THREADS ?= 4

# Synthesis
SYNTH_COMMAND = gatesyn tools/synth.tcl
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_CLOCK_GATE = sg13g2_slgcp_1
SYNTH_SDC_DIR = /opt/signoff

# Place and route, one Tcl script a stage; the clock tree and routing stages take more threads
PNR_COMMAND = laypnr -threads $(THREADS) -no_splash -exit
ROUTE_THREADS ?= 8
PNR_ROUTE_COMMAND = laypnr -threads $(ROUTE_THREADS) -no_splash -exit

# Simulation of the unit benches and the top-level bench, through the simulator's Verilator-compatible front end
SIM_VERILATE = poppy verilate

# Layout pictures and checks on DEF, in the open tool
VIEW_COMMAND = openroad -threads $(THREADS) -no_splash -exit
VIEW_IMAGE_COMMAND = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

TOOL_FILES = tools/tools.mk $(SYNTH_SCRIPT)

# Four-state simulation of the Release 1.3 unit check from an unknown start
SIM_FOUR_STATE = poppy sim
