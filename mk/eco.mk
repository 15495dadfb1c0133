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

# Sources of the patched design, in the frozen lists' order
eco_path = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(patsubst tb/%,$(ECO_SRC)/tb/%,$(patsubst model/%,$(ECO_SRC)/model/%,$(1))))

ECO_BANK_RTL   = $(call eco_path,$(BANK_RTL))
ECO_DESIGN_RTL = $(call eco_path,$(DESIGN_RTL))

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
