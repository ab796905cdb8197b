# TOOL COMMANDS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
VIEWER ?= openroad
THREADS ?= 8
FOUR_STATE_SIM ?= $(SIM) sim -nospecify --top
RANDOM_START_SIM ?= $(SIM) sim -nospecify --threads 1 --two-state=random:$(1) --two-state-module tugela_fb --top
DELAY_LINE_SIM ?= $(SIM) sim -nospecify --seed $(1) --top
