# ---------------------------------------------------------------------------
# eco.mk  Tool recipes of the functional ECO
# ---------------------------------------------------------------------------
# $(call eco_points,WORK,OLD NETLIST,NEW NETLIST,LIBERTY,POINTS,CONSTANTS):
# compares two netlists register by register and lists every compare point
# that differs or stays open, one a line. Registers pair by name; a sweep of
# the points ends as "points left" (exit 2) when any differ, and the list is
# read from the report. Any other end stops the build. CONSTANTS are
# NAME=VALUE words for inputs held.
eco_points = rm -rf $(1) && mkdir -p $(1)/in && cp $(2) $(1)/in/old.v && cp $(3) $(1)/in/new.v && \
  cd "$$(cd $(1) && pwd -P)" && \
  printf '%s\n' \
    'input_paths: ["in/old.v", "in/new.v"]' \
    'verilog_design1_top: "whelk_bank"' \
    'verilog_design2_top: "whelk_bank"' \
    'liberty_files: [$(call equiv_list,$(4))]' \
    'registers: paired' \
    'clock: ["clk"]' \
    'search: points' \
    'max_reported_differences: 1000000' \
    $(if $(6),'constants: {$(subst =,: ,$(subst $(equiv_space),$(equiv_comma) ,$(strip $(6))))}') \
    'budget_wall_s: 600' \
    'threads: $(EQUIV_THREADS)' \
    'report_json: "report.json"' \
    'log_file: "equiv.log"' > job.yaml && \
  { $(call prove,job.yaml) > equiv.out 2>&1; status=$$?; true; } && grep 'Verdict' equiv.out && \
  python3 -c 'import json, sys; \
    status = int(sys.argv[1]); report = json.load(open("report.json")); \
    reasons = [r for r in report["reasons"] if r["code"] == "points-left"]; \
    points = [o for r in reasons for o in r["objects"]]; \
    assert status == 0 or (status == 2 and reasons and len(points) == sum(r["objects_count"] for r in reasons)), "no list of points"; \
    open(sys.argv[2], "w").write("".join(p + "\n" for p in points))' $$status $(abspath $(5))

# $(call eco_layout,SCRIPT): the ECO session of the layout tool
eco_layout = $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(1)

# $(call eco_finish,CONFIG,WORK,DESIGN): the stock flow's final report and
# GDS merge on the ECO's routed database in WORK
eco_finish = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(abspath $(2)) \
  OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  $(LAYOUT_TOOL_OPTIONS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Repair settings of the layout tool for the ECO session
ECO_LAYOUT_TUNING := ECO_REPAIR_TCL=$(abspath tools/eco_repair.tcl)
