# ---------------------------------------------------------------------------
# eco.mk  Sources of functional ECO 1, patched in the build folder
# ---------------------------------------------------------------------------
# The RTL and testbench of release 1.1 stay as they are, so that make rebuilds
# its databases. The ECO's changes are patches in eco/, applied in order to a
# copy of rtl/, tb/ and model/ under $(ECO_SRC).
ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCED := $(ECO_BUILD)/source.done
ECO_INPUTS  := $(shell find rtl tb model -type f 2>/dev/null)

# Synthesis and layout follow the patched RTL's content, so that a change of
# the testbench or a new copy of the same sources starts no layout
ECO_RTL_SUM := $(ECO_BUILD)/rtl.sum

$(ECO_RTL_SUM): $(ECO_SOURCED)
	@(cd $(ECO_SRC) && find rtl -type f | sort | xargs md5sum) > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "eco-source: the patched RTL changed"; fi

# Sources of the patched design, in the frozen lists' order
eco_path = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(patsubst tb/%,$(ECO_SRC)/tb/%,$(patsubst model/%,$(ECO_SRC)/model/%,$(1))))

ECO_BANK_RTL   = $(call eco_path,$(BANK_RTL))
ECO_DESIGN_RTL = $(call eco_path,$(DESIGN_RTL))

# The bank's synthesis and ECO follow the content of the bank's own sources
# alone, so that a change of the top's RTL starts no bank layout
ECO_BANK_SUM := $(ECO_BUILD)/bank_rtl.sum

$(ECO_BANK_SUM): $(ECO_SOURCED)
	@(cd $(ECO_SRC) && md5sum $(patsubst $(ECO_SRC)/%,%,$(ECO_BANK_RTL))) > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "eco-source: the bank's patched RTL changed"; fi

.PHONY: eco-source

eco-source: $(ECO_SOURCED)

# A patch that does not apply whole stops the build
$(ECO_SOURCED): $(ECO_PATCHES) $(ECO_INPUTS) mk/eco.mk
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file > $(ECO_BUILD)/patch.log 2>&1 \
	    || { echo "eco-source: $$patch_file does not apply"; cat $(ECO_BUILD)/patch.log; exit 1; }; \
	  echo "eco-source: applied $$patch_file"; \
	done
	@touch $@

# ---------------------------------------------------------------------------
# Checks on the patched design
# ---------------------------------------------------------------------------
# Each runs the recipe of the release's own check or synthesis on the copy,
# into a folder of its own under $(ECO_BUILD).
ECO_PERF  := $(ECO_BUILD)/perf
ECO_XPROP := $(ECO_BUILD)/xprop
ECO_UNIT  := $(ECO_BUILD)/unit
ECO_BENCH := $(ECO_BUILD)/bench

.PHONY: eco-miss-streams eco-xprop eco-bank-unit eco-bench eco-bank-synth

eco-miss-streams: $(ECO_SOURCED)
	@$(MAKE) --no-print-directory miss-streams PERF_BUILD=$(ECO_PERF) DESIGN_RTL="$(ECO_DESIGN_RTL)" \
	  PERF_SOURCES="$(call eco_path,$(PERF_SOURCES))"

eco-xprop: $(ECO_SOURCED)
	@$(MAKE) --no-print-directory xprop CHECK_BUILD=$(ECO_XPROP) DESIGN_RTL="$(ECO_DESIGN_RTL)"

# The bank-unit recipe names its sources below rtl, so the loop is repeated
# here with the copy as the root
eco-bank-unit: UNIT_MODELS = $(call eco_path,model/fakeram_32x46.sv model/fakeram_256x128.sv)
eco-bank-unit: $(ECO_SOURCED)
	@mkdir -p $(ECO_UNIT)
	@status=0; for entries in $(UNIT_ENTRIES); do \
	  log=$(ECO_UNIT)/bank_$$entries.log; \
	  if $(call unit_run,$(ECO_SRC)/rtl,$$entries,$$log); then \
	    echo "eco-bank-unit: PASS at $$entries MSHR entries, $$(grep -h '^requests' $$log)"; \
	  else echo "eco-bank-unit: FAIL at $$entries MSHR entries (see $$log)"; status=1; fi; \
	done; exit $$status

# The release's bench runs of the bank's design file, one log each, named by
# test and seed, with | for the spaces of a run's plusargs. A run passes on
# exit status 0 and the testbench's verdict.
ECO_BENCH_LIMIT ?= 1800
ECO_BENCH_SOURCES = $(ECO_DESIGN_RTL) $(call eco_path,model/whelk_ref.sv $(sort $(wildcard tb/*.sv)))
ECO_BENCH_TABLE  := $(shell python3 -c 'import json, re; \
  runs = json.load(open("designs/whelk_bank_eco.json"))["bench"]["plusargs"]; \
  [print(re.sub(r".*\+test=(\w+)(.*\+seed=(\d+))?.*", r"\1_\3", run).rstrip("_") + "|" + run.replace(" ", "|")) for run in runs]')
ECO_BENCH_RUNS   := $(foreach row,$(ECO_BENCH_TABLE),$(firstword $(subst |, ,$(row))))
eco_bench_args    = $(subst |, ,$(patsubst $(1)|%,%,$(filter $(1)|%,$(ECO_BENCH_TABLE))))

eco-bench: $(ECO_SOURCED)
	@rm -rf $(ECO_BENCH) && mkdir -p $(ECO_BENCH)
	@$(MAKE) --no-print-directory -k -j $(PERF_JOBS) $(addprefix $(ECO_BENCH)/,$(addsuffix .done,$(ECO_BENCH_RUNS))); \
	  status=$$?; passed=$$(ls $(ECO_BENCH)/*.done 2>/dev/null | wc -l); \
	  echo "eco-bench: $$passed of $(words $(ECO_BENCH_RUNS)) runs passed, logs in $(ECO_BENCH)"; exit $$status

$(ECO_BENCH)/%.done: PERF_LIMIT = $(ECO_BENCH_LIMIT)
$(ECO_BENCH)/%.done:
	@$(call perf_sim,whelk_tb,$(ECO_BENCH_SOURCES),$(call eco_bench_args,$*),$(ECO_BENCH)/$*.log) \
	  || { status=$$?; echo "FAIL  $*  simulator exit $$status: $$(grep -h -m1 -i error $(ECO_BENCH)/$*.log)"; exit 1; }
	@grep -q '^BENCH PASS' $(ECO_BENCH)/$*.log \
	  || { echo "FAIL  $*  $$(grep -h -m1 -E 'BENCH (ERROR|FAIL)' $(ECO_BENCH)/$*.log)"; exit 1; }
	@echo "PASS  $*"
	@touch $@

# Synthesis of the patched bank
eco-bank-synth: $(ECO_SOURCED)
	@$(MAKE) --no-print-directory bank-synth BANK_RTL="$(ECO_BANK_RTL)" BANK_BUILD=$(ECO_BUILD)/bank

# The ECO's targets on the miss streams: whole-line misses at 95% of their
# bound, sector misses at the shares of release 1.1, no cut load
.PHONY: eco-miss-targets

# A miss listed in signoff/pending under the target's name leaves it open
eco-miss-targets: eco-miss-streams
	@python3 scripts/miss_targets.py $(ECO_PERF)/miss_streams.txt || $(call listed_miss,eco-miss-targets)

# $(call listed_miss,KEY): passes, as open, only where signoff/pending lists KEY
listed_miss = { grep -q '^$(1) ' signoff/pending && echo "$(1): OPEN, listed in signoff/pending"; }
