# synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := $(CURDIR)/tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# place and route, run by the stock flow in place of OpenROAD
PNR_EXE := /usr/local/bin/laypnr
PNR_CMD = $(PNR_EXE) -no_splash -exit

# simulation
SIM_EXE := poppy
SIM_CMD = $(SIM_EXE) sim

# equivalence
EQUIV_EXE := eqcheck
EQUIV_CMD = $(EQUIV_EXE) --config
