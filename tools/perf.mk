# ---------------------------------------------------------------------------
# perf.mk  Simulator command of the performance testbenches
# ---------------------------------------------------------------------------
PERF_LIMIT ?= 600

# $(call perf_sim,TOP,SOURCES,PLUSARGS,LOG)
# Four states, fixed seed, one thread each for the build and the run. A run
# over the time limit ends with status 124.
perf_sim = timeout $(PERF_LIMIT) $(SIM_EXE) sim --timescale 1ns/1ps -nospecify --top $(1) --seed 1 \
  --threads 1 --build-threads 1 $(2) $(addprefix -v ,$(SIM_CELLS)) $(3) > $(4) 2>&1
