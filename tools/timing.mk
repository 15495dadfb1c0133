# ---------------------------------------------------------------------------
# timing.mk  Timer sessions of the project's own checks
# ---------------------------------------------------------------------------
TIMING_THREADS ?= 2

# $(call timing_script,SCRIPT): one session of the layout tool's timer,
# settings from the environment; exits 1 on a script error
timing_script = $(PNR_EXE) -exit -no_init -threads $(TIMING_THREADS) $(1)
