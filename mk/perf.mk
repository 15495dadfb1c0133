# ---------------------------------------------------------------------------
# perf.mk  Miss bandwidth streams on the RTL
# ---------------------------------------------------------------------------
PERF_BUILD ?= $(BUILD)/perf
PERF_JOBS  ?= 4
PERF_TOP   ?= whelk_miss_stream_tb
PERF_TB    ?= tests/cases/perf/$(PERF_TOP).sv
PERF_SOURCES = $(DESIGN_RTL) model/whelk_ref.sv tb/whelk_tb_port.sv tb/whelk_tb_l2.sv tb/whelk_tb_ahb.sv $(PERF_TB)

# Windows in cycles. A bank holds 128 lines of three free sectors each, so a
# stream to present lines runs dry after 384 loads.
PERF_WINDOW_PRESENT ?= 1000
PERF_WINDOW         ?= 1600

# Plusargs added to every run
PERF_PLUSARGS ?=

# Cut loads a whole stream may make in each bank, no limit when empty
PERF_MAX_CUT_LOADS ?=

# Streams: kind, the bank of port 0, the bank of port 1 if any, L2 latency
MISS_STREAMS ?= present_bank0_L30 absent_bank0_L30 whole_bank0_L30 \
                present_bank7_L30 absent_bank7_L30 whole_bank7_L30 \
                present_bank0_L50 absent_bank0_L50 whole_bank0_L50 \
                absent_bank0_bank1_L30 absent_bank7_bank6_L30 \
                absent_bank0_bank1_L50 absent_bank7_bank6_L50

perf_words = $(subst _, ,$(1))
perf_banks = $(patsubst bank%,%,$(filter bank%,$(call perf_words,$(1))))
perf_kind  = $(firstword $(call perf_words,$(1)))
perf_args  = +kind=$(call perf_kind,$(1)) $(addprefix +bank0=,$(word 1,$(call perf_banks,$(1)))) \
  $(addprefix +bank1=,$(word 2,$(call perf_banks,$(1)))) \
  $(addprefix +latency=,$(patsubst L%,%,$(filter L%,$(call perf_words,$(1))))) \
  +window=$(if $(filter present,$(call perf_kind,$(1))),$(PERF_WINDOW_PRESENT),$(PERF_WINDOW)) \
  $(if $(filter whole,$(call perf_kind,$(1))),$(addprefix +max_cut_loads=,$(PERF_MAX_CUT_LOADS))) $(PERF_PLUSARGS)

.PHONY: miss-streams miss-streams-bad

# Every run must end, pass, and print a rate for each of its banks
miss-streams:
	@rm -rf $(PERF_BUILD)/streams && mkdir -p $(PERF_BUILD)/streams
	@$(MAKE) --no-print-directory -j $(PERF_JOBS) $(addprefix $(PERF_BUILD)/streams/,$(addsuffix .done,$(MISS_STREAMS)))
	@for stream in $(MISS_STREAMS); do grep -h '^FIGURE' $(PERF_BUILD)/streams/$$stream.log; done \
	  | tee $(PERF_BUILD)/miss_streams.txt
	@echo "miss-streams: PASS, $(words $(MISS_STREAMS)) runs, logs in $(PERF_BUILD)/streams"

$(PERF_BUILD)/streams/%.done:
	@$(call perf_sim,$(PERF_TOP),$(PERF_SOURCES),$(call perf_args,$*),$(PERF_BUILD)/streams/$*.log) \
	  || { status=$$?; echo "FAIL  $*  simulator exit $$status$$(test $$status -ne 124 || echo ', over the time limit')"; \
	       grep -m3 -i error $(PERF_BUILD)/streams/$*.log; exit 1; }
	@grep -q '^PERF PASS' $(PERF_BUILD)/streams/$*.log || { echo "FAIL  $*  no PERF PASS"; exit 1; }
	@test $$(grep -c '^FIGURE .*_bytes_per_cycle' $(PERF_BUILD)/streams/$*.log) -eq $(words $(call perf_banks,$*)) \
	  || { echo "FAIL  $*  not one rate for each bank"; exit 1; }
	@touch $@

# ---------------------------------------------------------------------------
# Checks on bad inputs
# ---------------------------------------------------------------------------
# Each case must fail: a present-line window longer than the lines can feed,
# a window too short for the rate, a stream without its L2 latency, an L2
# that returns too few miss credits, a whole-line stream left at a line
# threshold that no counter reaches, a run that outlasts the testbench's
# watchdog, one over the simulator's time limit, a testbench that passes
# without the streams' verdict, and a stream named with three banks.
PERF_BAD := $(PERF_BUILD)/bad

# $(call perf_expect_failure,CASE,SETTINGS)
perf_expect_failure = if $(MAKE) --no-print-directory miss-streams PERF_BUILD=$(PERF_BAD)/$(1) $(2) \
    > $(PERF_BAD)/$(1).out 2>&1; then echo "MISSED $(1)"; status=1; \
  else echo "CAUGHT $(1): $$(grep -h -m1 '^FAIL' $(PERF_BAD)/$(1).out)"; \
    grep -h -m1 'BENCH ERROR' $(PERF_BAD)/$(1)/streams/*.log | sed 's/^/   /'; fi;

miss-streams-bad:
	@rm -rf $(PERF_BAD) && mkdir -p $(PERF_BAD)
	@status=0; \
	$(call perf_expect_failure,window-dry,MISS_STREAMS=present_bank0_L30 PERF_WINDOW_PRESENT=2000) \
	$(call perf_expect_failure,short-window,MISS_STREAMS=absent_bank0_L30 PERF_WINDOW=40) \
	$(call perf_expect_failure,no-latency,MISS_STREAMS=absent_bank0) \
	$(call perf_expect_failure,few-credits,MISS_STREAMS=absent_bank0_L30 PERF_PLUSARGS=+credit_percent=10) \
	$(call perf_expect_failure,sector-threshold,MISS_STREAMS=whole_bank0_L30 PERF_PLUSARGS=+whole_line=7) \
	$(call perf_expect_failure,watchdog,MISS_STREAMS=absent_bank0_L30 PERF_PLUSARGS=+watchdog_ns=1000) \
	$(call perf_expect_failure,time-limit,MISS_STREAMS=absent_bank0_L30 PERF_LIMIT=0.01) \
	$(call perf_expect_failure,no-verdict,MISS_STREAMS=absent_bank0_L30 PERF_TOP=whelk_xprop_tb \
	  PERF_TB=tests/cases/xprop/whelk_xprop_tb.sv) \
	$(call perf_expect_failure,three-banks,MISS_STREAMS=absent_bank0_bank1_bank2_L30) \
	exit $$status
