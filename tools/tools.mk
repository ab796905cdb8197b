# TOOL COMMANDS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
VIEWER ?= openroad
THREADS ?= 8
FOUR_STATE_SIM ?= $(SIM) sim -nospecify --top
