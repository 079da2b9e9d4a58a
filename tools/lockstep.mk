# Simulator command of the lockstep runs, included by compact/lockstep.mk, which sets
# LOCKSTEP_DIR (the include folder of the bound table) and LOCKSTEP_BENCH (the top)

ifndef SIM_RUN
include tools/tools.mk
endif

LOCKSTEP_SIM = $(SIM_RUN) --threads 1 --build-threads 1 -timescale 1ns/1ps -I $(LOCKSTEP_DIR) \
  +define+LOCKSTEP_BENCH=$(LOCKSTEP_BENCH) --top $(LOCKSTEP_BENCH)
