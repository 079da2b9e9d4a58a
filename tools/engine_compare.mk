# Simulator command of the engine comparisons, included by compact/engine_compare.mk, which sets
# ENGINE_COMPARE_TOP (the bench's top)

ifndef SIM_RUN
include tools/tools.mk
endif

ENGINE_COMPARE_SIM = $(SIM_RUN) --threads 1 --build-threads 1 -timescale 1ns/1ps --top $(ENGINE_COMPARE_TOP)
