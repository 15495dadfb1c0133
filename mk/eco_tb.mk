# ---------------------------------------------------------------------------
# eco_tb.mk  Testbench runs on the sources of functional ECO 1
# ---------------------------------------------------------------------------
ECO_TB_BUILD   := $(ECO_BUILD)/tb
ECO_TB_JOBS    ?= 4
ECO_RULES      := tests/cases/eco/whelk_bank_rules.sv
HIT_THROUGH_TB := tests/cases/eco/whelk_hit_through_tb.sv

# Sources of the whole cache with the bench's models, patched or as released
ECO_TB_SOURCES    = $(ECO_DESIGN_RTL) $(ECO_SRC)/model/whelk_ref.sv $(sort $(wildcard $(ECO_SRC)/tb/*.sv))
REL_TB_SOURCES    = $(DESIGN_RTL) model/whelk_ref.sv $(sort $(wildcard tb/*.sv))
ECO_PERF_MODELS   = $(ECO_SRC)/model/whelk_ref.sv $(ECO_SRC)/tb/whelk_tb_port.sv $(ECO_SRC)/tb/whelk_tb_l2.sv \
  $(ECO_SRC)/tb/whelk_tb_ahb.sv
REL_PERF_MODELS   = model/whelk_ref.sv tb/whelk_tb_port.sv tb/whelk_tb_l2.sv tb/whelk_tb_ahb.sv

# The bench's runs as the bank's design file lists them, spaces made '|'
ECO_TB_PLUSARGS := $(shell python3 -c 'import json; \
  print(" ".join(a.replace(" ", "|") for a in json.load(open("designs/whelk_bank_eco.json"))["bench"]["plusargs"]))')
ECO_TB_RUNS     := $(addprefix run_,$(shell seq -w 1 $(words $(ECO_TB_PLUSARGS))))
ECO_TB_PERIOD   := +period_ns=0.909

# Checker of the release 1.2 issue and replay rules, bound into every bank;
# ECO_TB_RULES= runs the bench alone. +load_entry_wait lets a load wait at
# issue while no MSHR entry is expected free, as the specification of
# release 1.2 states. The hit runs hold every hit to the target that no hit
# waits for the entry check, which release 1.2 misses.
ECO_TB_RULES       ?= $(ECO_RULES)
ECO_RULES_PLUSARGS ?= +load_entry_wait
HIT_RULES_PLUSARGS ?=

# A run passes on the bench's verdict, with no error from the simulator
bench_verdict = grep -q '^BENCH PASS' $(1) && ! grep -q -E '^BENCH FAIL|^ERROR' $(1)

.PHONY: eco-tb eco-tb-unit eco-hit-through eco-tb-bad

eco-tb: $(ECO_SOURCED)
	@rm -rf $(ECO_TB_BUILD)/runs && mkdir -p $(ECO_TB_BUILD)/runs
	@status=0; $(MAKE) --no-print-directory -k -j $(ECO_TB_JOBS) \
	  $(addprefix $(ECO_TB_BUILD)/runs/,$(addsuffix .done,$(ECO_TB_RUNS))) || status=1; \
	grep -h '^FIGURE' $(ECO_TB_BUILD)/runs/*.log > $(ECO_TB_BUILD)/figures.txt; \
	if [ $$status -eq 0 ]; then echo "eco-tb: PASS, $(words $(ECO_TB_RUNS)) runs, logs in $(ECO_TB_BUILD)/runs"; \
	else echo "eco-tb: FAIL, logs in $(ECO_TB_BUILD)/runs"; exit 1; fi

$(ECO_TB_BUILD)/runs/run_%.done:
	@plusargs="$(subst |, ,$(word $(shell expr $* + 0),$(ECO_TB_PLUSARGS)))"; \
	echo "$$plusargs" > $(@:.done=.args); \
	$(call perf_sim,whelk_tb,$(ECO_TB_SOURCES) $(ECO_TB_RULES),$$plusargs $(ECO_RULES_PLUSARGS) $(ECO_TB_PERIOD),$(@:.done=.log)); \
	if $(call bench_verdict,$(@:.done=.log)); then echo "PASS  $$plusargs"; touch $@; \
	else echo "FAIL  $$plusargs: $$(grep -h -m1 -E 'BENCH ERROR|^ERROR|BENCH FAIL' $(@:.done=.log))"; exit 1; fi

# The bank's unit bench with the checker bound in, at each of its sizes
# $(call unit_rules_run,ROOT,ENTRIES,LOG)
unit_rules_run = $(call unit_sim,tb_whelk_bank,ENTRIES=$(2),$(call unit_rtl,$(1)/rtl) $(1)/model/fakeram_32x46.sv \
  $(1)/model/fakeram_256x128.sv $(UNIT_TB) $(1)/model/whelk_ref.sv $(ECO_RULES) $(ECO_RULES_PLUSARGS),$(3)) \
  && grep -q '^PASS$$' $(3)

eco-tb-unit: $(ECO_SOURCED)
	@rm -rf $(ECO_TB_BUILD)/unit && mkdir -p $(ECO_TB_BUILD)/unit
	@status=0; for entries in $(UNIT_ENTRIES); do \
	  log=$(ECO_TB_BUILD)/unit/bank_$$entries.log; \
	  if $(call unit_rules_run,$(ECO_SRC),$$entries,$$log); then echo "PASS  unit bench at $$entries MSHR entries"; \
	  else echo "FAIL  unit bench at $$entries MSHR entries: $$(grep -h -m1 -E '^ERROR|^FAIL' $$log)"; status=1; fi; \
	done; exit $$status

# The BIST controller's unit bench on the patched controller: done after
# every bank's clear, and late aborts
BIST_UNIT_TB := tests/cases/infra/tb_bist_ctrl.sv

.PHONY: eco-bist-unit
eco-bist-unit: $(ECO_SOURCED)
	@mkdir -p $(ECO_TB_BUILD)/unit
	@log=$(ECO_TB_BUILD)/unit/bist_ctrl.log; \
	$(call unit_sim,tb_bist_ctrl,,$(ECO_SRC)/rtl/pkg/whelk_pkg.sv $(ECO_SRC)/rtl/lib/whelk_sync.sv \
	  $(ECO_SRC)/rtl/top/whelk_bist_ctrl.sv $(BIST_UNIT_TB),$$log); \
	if grep -q '^tb_bist_ctrl: PASS' $$log && ! grep -q -E '^ERROR|FAIL' $$log; then echo "PASS  BIST controller unit bench"; \
	else echo "FAIL  BIST controller unit bench: $$(grep -h -m1 -E '^ERROR|FAIL' $$log)"; exit 1; fi

# ---------------------------------------------------------------------------
# Hits under a whole-line miss stream
# ---------------------------------------------------------------------------
# Runs: the bank, the L2 latency and, after M, the cycles between misses
# where they are paced rather than kept queued
HIT_THROUGH_RUNS ?= bank0_L30 bank0_L30_M20 bank7_L30 bank0_L50

hit_args = +bank=$(patsubst bank%,%,$(word 1,$(subst _, ,$(1)))) +latency=$(patsubst L%,%,$(word 2,$(subst _, ,$(1)))) \
  $(addprefix +miss_every=,$(patsubst M%,%,$(word 3,$(subst _, ,$(1)))))

eco-hit-through: $(ECO_SOURCED)
	@rm -rf $(ECO_TB_BUILD)/hit && mkdir -p $(ECO_TB_BUILD)/hit
	@status=0; \
	$(foreach run,$(HIT_THROUGH_RUNS),log=$(ECO_TB_BUILD)/hit/$(run).log; \
	  $(call perf_sim,whelk_hit_through_tb,$(ECO_DESIGN_RTL) $(ECO_PERF_MODELS) $(ECO_RULES) $(HIT_THROUGH_TB),$(call hit_args,$(run)) \
	    $(HIT_RULES_PLUSARGS),$$log); \
	  if $(call bench_verdict,$$log); then echo "PASS  $(run)"; \
	  else echo "FAIL  $(run): $$(grep -h -m1 -E 'BENCH ERROR|^ERROR' $$log)"; status=1; fi; \
	  grep -h '^FIGURE' $$log | sed "s/^/$(run)  /";) \
	[ $$status -eq 0 ] || $(call listed_miss,eco-hit-through)

# ---------------------------------------------------------------------------
# Checks on bad inputs
# ---------------------------------------------------------------------------
# Each case must fail on the release 1.1 sources, where a load waits at
# issue for the MSHR entries it may need and a whole-line load can be cut:
# every hit run, and the bench's third random run and the unit bench at 12
# entries with the checker bound in. The bench's first random run must also
# fail on the patched sources with a fill that drops its tag write while the
# fill behind it is held in S1, and its ordering run, without the checker,
# with the tag write of a line's fills never dropped, with the input stage's
# way of a fill wrong and with the no-install bit of the fill in S1 read as 0.
ECO_BAD         := $(ECO_TB_BUILD)/bad
ECO_DROP_FAULT  := tests/cases/eco/faults/drop_held.patch
ECO_FILL_FAULTS := no_follow follow_way follow_quiet

# $(call sources_at,ROOT,FILES): the files of rtl/, tb/ and model/ under ROOT
sources_at = $(patsubst rtl/%,$(1)/rtl/%,$(patsubst tb/%,$(1)/tb/%,$(patsubst model/%,$(1)/model/%,$(2))))

eco-tb-bad:
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@status=0; \
	$(foreach run,$(HIT_THROUGH_RUNS),log=$(ECO_BAD)/hit_$(run).log; \
	  $(call perf_sim,whelk_hit_through_tb,$(DESIGN_RTL) $(REL_PERF_MODELS) $(ECO_RULES) $(HIT_THROUGH_TB),$(call hit_args,$(run)) \
	    $(HIT_RULES_PLUSARGS),$$log); \
	  if $(call bench_verdict,$$log); then echo "MISSED hit_$(run)"; status=1; \
	  else echo "CAUGHT hit_$(run): $$(grep -h -m1 'hits waited for the MSHR entry check' $$log)"; fi; \
	  grep -h '^FIGURE' $$log | sed "s/^/   /";) \
	log=$(ECO_BAD)/random3.log; \
	$(call perf_sim,whelk_tb,$(REL_TB_SOURCES) $(ECO_RULES),+test=random +seed=3 $(ECO_RULES_PLUSARGS) $(ECO_TB_PERIOD),$$log); \
	if $(call bench_verdict,$$log); then echo "MISSED random3"; status=1; \
	else echo "CAUGHT random3: $$(grep -h -m1 'u_rules' $$log)"; fi; \
	log=$(ECO_BAD)/unit.log; \
	if $(call unit_rules_run,.,12,$$log); then echo "MISSED unit"; status=1; \
	else echo "CAUGHT unit: $$(grep -h -m1 'u_rules' $$log)"; fi; \
	log=$(ECO_BAD)/drop_held.log; \
	$(MAKE) --no-print-directory eco-source ECO_PATCHES="$(ECO_PATCHES) $(ECO_DROP_FAULT)" ECO_BUILD=$(ECO_BAD)/drop > /dev/null || exit 1; \
	$(call perf_sim,whelk_tb,$(call sources_at,$(ECO_BAD)/drop/src,$(REL_TB_SOURCES)) $(ECO_RULES),+test=random +seed=1 \
	  $(ECO_RULES_PLUSARGS) $(ECO_TB_PERIOD),$$log); \
	if $(call bench_verdict,$$log); then echo "MISSED drop_held"; status=1; \
	else echo "CAUGHT drop_held: $$(grep -h -m1 'dropped with no install fill' $$log)"; fi; \
	$(foreach fault,$(ECO_FILL_FAULTS),log=$(ECO_BAD)/$(fault).log; \
	  $(MAKE) --no-print-directory eco-source ECO_PATCHES="$(ECO_PATCHES) tests/cases/eco/faults/$(fault).patch" \
	    ECO_BUILD=$(ECO_BAD)/$(fault) > /dev/null || exit 1; \
	  $(call perf_sim,whelk_tb,$(call sources_at,$(ECO_BAD)/$(fault)/src,$(REL_TB_SOURCES)),+test=ordering $(ECO_TB_PERIOD),$$log); \
	  if $(call bench_verdict,$$log); then echo "MISSED $(fault)"; status=1; \
	  else echo "CAUGHT $(fault): $$(grep -h -m1 -E 'line fills|set fills|closed fills' $$log)"; fi;) \
	exit $$status
