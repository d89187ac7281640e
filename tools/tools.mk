TOOLS_MK := 1
FLOW_THREADS ?= 4

# SYNTHESIS
SYNTH_RUN = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR_RUN = laypnr -no_splash -threads $(FLOW_THREADS) -exit

# LAYOUT PICTURES
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# SIGN-OFF
SIGNOFF_RUN = signoff run

# FLOORPLAN RULES
CHECK_RUN = openroad -no_init -no_splash -exit

# SIMULATION
SIM_RUN = poppy sim --threads $(FLOW_THREADS) --build-threads $(FLOW_THREADS)

# GDS MERGE
GDS_RUN = $(or $(PYTHON_EXE),python3)
