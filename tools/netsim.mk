# ---------------------------------------------------------------------------
# netsim.mk  Simulator commands for the netlist checks
# ---------------------------------------------------------------------------
NETSIM_THREADS ?= 2
NETSIM_LIMIT   ?= 3600

# $(call netlist_sim,TOP,FILE LIST,LOG,CELL MODELS,PLUSARGS)
# Four states, cells without delays or timing checks. The file list holds
# one source a line; cell models are read as a library. A run over the time
# limit ends with status 124.
netlist_sim = timeout $(NETSIM_LIMIT) $(SIM_EXE) sim -f $(2) $(addprefix -v ,$(4)) --top $(1) \
  --timescale 1ns/1ps -nospecify --seed 1 --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
  $(5) > $(3) 2>&1
