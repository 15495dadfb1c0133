# ---------------------------------------------------------------------------
# equiv.mk  Equivalence of a routed netlist with its RTL
# ---------------------------------------------------------------------------
EQUIV_WALL_S  ?= 1800
EQUIV_THREADS ?= $(THREADS)

# The checker's verdict on a netlist that differs from its reference
EQUIV_REFUTED := Verdict: NOT-EQUIVALENT

equiv_comma := ,
equiv_list   = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(foreach item,$(1),"$(item)")))
equiv_space := $(subst ,, )

# One output that only the netlist has (a scan output) becomes an inner wire
# of the netlist's copy.
equiv_drop_output = s/,\s*\b$(1)\b(?=\s*[,)])// or s/\(\s*\b$(1)\s*,\s*/(/; \
  s/\boutput\s+((?:\[[^\]]*\]\s*)?)$(1)\s*;/wire $$1$(1);/;

# $(call prove_equal,TOP,SOURCES,NETLIST,WORK,LIBERTY,CLOCKS,CONSTANTS,NETLIST OUTPUTS,OPTIONS,RESETS)
# CONSTANTS, OPTIONS and RESETS are NAME=VALUE words. With RESETS the
# comparison starts from those inputs held at the values given, since a
# netlist's registers that no reset sets can power up in a state that the
# RTL's register set lacks, and the checker then finds no relation between
# them (seen on one routed top). With several clocks the
# option control_rule=off is needed, which leaves glitches and crossings
# unchecked. The checker refuses its own working folder
# and any path through a symbolic link as input, so it runs in the real
# folder of WORK, with the reference and the netlist's copy in WORK/in. An x
# of the RTL (a read past the end of an array) may take any value, as in
# synthesis. Only exit 0 is a pass.
prove_equal = rm -rf $(4) && mkdir -p $(4)/in && cd "$$(cd $(4) && pwd -P)" && \
  $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(5)) $(addprefix --remove-port ,$(8)) --ignore-assertions \
    --findings in/ref.findings -o in/ref.v $(abspath $(2)) > ref.log 2>&1 && \
  perl -0pe '$(foreach port,$(8),$(call equiv_drop_output,$(port)))' $(abspath $(3)) > in/net.v && \
  printf '%s\n' \
    'input_paths:' \
    '  - ["in/ref.v", "in/ref.v.boxes"]' \
    '  - ["in/net.v", "in/ref.v.boxes"]' \
    'verilog_design1_top: "$(1)"' \
    'verilog_design2_top: "$(1)"' \
    'liberty_files: [$(call equiv_list,$(5))]' \
    'mode: replace' \
    'golden_x: dont_care' \
    'coarse_cells: true' \
    'clock: [$(call equiv_list,$(6))]' \
    $(if $(7),'constants: {$(subst =,: ,$(subst $(equiv_space),$(equiv_comma) ,$(strip $(7))))}') \
    $(if $(10),'reset: {$(subst =,: ,$(subst $(equiv_space),$(equiv_comma) ,$(strip $(10))))}' 'reset_cycles: 4') \
    $(foreach option,$(9),'$(subst =,: ,$(option))') \
    'budget_wall_s: $(EQUIV_WALL_S)' \
    'threads: $(EQUIV_THREADS)' \
    'report_json: "report.json"' \
    'log_file: "equiv.log"' > job.yaml && \
  $(call prove,job.yaml) > equiv.out 2>&1; status=$$?; grep 'Verdict' equiv.out; exit $$status
