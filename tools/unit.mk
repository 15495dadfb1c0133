# ---------------------------------------------------------------------------
# unit.mk  Simulator command of the unit testbenches
# ---------------------------------------------------------------------------

# $(call unit_sim,TOP,PARAMETERS,SOURCES,LOG)
# Four states, fixed seed, the top's parameters from NAME=VALUE words.
# Exits 1 on $$error or a failed assertion.
unit_sim = $(SIM_EXE) sim --timescale 1ns/1ps -nospecify --top $(1) --seed 1 $(addprefix -G ,$(2)) $(3) \
  $(addprefix -v ,$(SIM_CELLS)) > $(4) 2>&1
