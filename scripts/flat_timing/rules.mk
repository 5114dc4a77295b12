# Flat timing and final-database checks

SHELL := /bin/bash
FLAT_RULES := $(lastword $(MAKEFILE_LIST))
FLAT_SCRIPTS := $(patsubst %/,%,$(dir $(FLAT_RULES)))
THREADS ?= 4
STA ?= sta
OPENROAD ?= openroad
FLAT_BUILD ?= build/flat_timing
CHANNEL_SIGNOFF ?= build/signoff/tia_channel
CHIP_SIGNOFF ?= build/signoff/tia_chip
FLAT_MODES ?= func shift capture bist
FLAT_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_JOBS ?= 2
FLAT_SDC ?= constraints/tia_chip.sdc
FLAT_CONFIG ?= signoff/tia_chip.toml
FLAT_STDCELL_LIB_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-session/$(mode)/$(corner)))

.PHONY: flat-timing flat-timing-sessions check-bist-clock check-chains

# Time the chip flat, one sta session for each mode and corner
# The sessions run FLAT_JOBS at a time. The summary judges them all, so a session that stops early is a finding
# there and not the end of the run.
flat-timing:
	@rm -rf $(FLAT_BUILD)/timing
	@mkdir -p $(FLAT_BUILD)/timing
	@echo "flat: $(words $(FLAT_SESSIONS)) sessions, $(FLAT_JOBS) at a time, $(THREADS) threads each"
	@$(MAKE) --no-print-directory -f $(FLAT_RULES) -k -j $(FLAT_JOBS) flat-timing-sessions || echo "flat: a session stopped early"
	@set -o pipefail; tclsh $(FLAT_SCRIPTS)/summary.tcl $(FLAT_BUILD)/timing "$(FLAT_MODES)" "$(FLAT_CORNERS)" 2>&1 | \
	  tee $(FLAT_BUILD)/timing/summary.log || { tail -n 1 $(FLAT_BUILD)/timing/summary.log | grep -qx FAIL || echo FAIL; exit 1; }

flat-timing-sessions: $(FLAT_SESSIONS)

.PHONY: $(FLAT_SESSIONS)
$(FLAT_SESSIONS): flat-session/%:
	@mkdir -p $(FLAT_BUILD)/timing/$*
	@echo "flat: $(subst /, ,$*) started"
	@set -o pipefail; env FLAT_MODE=$(word 1,$(subst /, ,$*)) FLAT_CORNER=$(word 2,$(subst /, ,$*)) \
	  FLAT_OUT=$(abspath $(FLAT_BUILD)/timing/$*) FLAT_SDC=$(abspath $(FLAT_SDC)) FLAT_CONFIG=$(abspath $(FLAT_CONFIG)) \
	  FLAT_STDCELL_LIB_DIR=$(FLAT_STDCELL_LIB_DIR) CHANNEL_SIGNOFF=$(abspath $(CHANNEL_SIGNOFF)) CHIP_SIGNOFF=$(abspath $(CHIP_SIGNOFF)) \
	  $(STA) -no_init -no_splash -exit -threads $(THREADS) $(FLAT_SCRIPTS)/flat_timing.tcl 2>&1 | \
	  tee $(FLAT_BUILD)/timing/$*/session.log | grep --line-buffered '^flat:' | sed -u 's|^flat:|flat: $(subst /, ,$*)|'

# Check the SRAM BIST clocks and delay pins in the final databases of both levels
FLAT_CHANNEL_DB ?= build/tia_channel/final.odb
FLAT_CHIP_DB ?= build/tia_chip/final.odb
check-bist-clock:
	@mkdir -p $(FLAT_BUILD)
	@set -o pipefail; env FLAT_CHANNEL_DB=$(abspath $(FLAT_CHANNEL_DB)) FLAT_CHIP_DB=$(abspath $(FLAT_CHIP_DB)) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(FLAT_SCRIPTS)/bist_clock.tcl 2>&1 | \
	  tee $(FLAT_BUILD)/bist_clock.log || { tail -n 1 $(FLAT_BUILD)/bist_clock.log | grep -qx FAIL || echo FAIL; exit 1; }

# Check the scan chains on the final netlists of both levels
FLAT_CHIP_CHAINS ?= build/tia_chip/scan_chains.txt
FLAT_CHANNEL_CHAINS ?= build/tia_channel/scan_chains.txt
check-chains:
	@mkdir -p $(FLAT_BUILD)
	@set -o pipefail; env FLAT_CHIP_NETLIST=$(abspath $(CHIP_SIGNOFF))/layout/final.v \
	  FLAT_CHANNEL_NETLIST=$(abspath $(CHANNEL_SIGNOFF))/layout/final.v \
	  FLAT_CHIP_CHAINS=$(abspath $(FLAT_CHIP_CHAINS)) FLAT_CHANNEL_CHAINS=$(abspath $(FLAT_CHANNEL_CHAINS)) \
	  FLAT_CONFIG=$(abspath $(FLAT_CONFIG)) FLAT_STDCELL_LIB_DIR=$(FLAT_STDCELL_LIB_DIR) FLAT_SETTINGS=$(CURDIR)/flow/tia_chip/settings.tcl \
	  $(STA) -no_init -no_splash -exit -threads $(THREADS) $(FLAT_SCRIPTS)/chains.tcl 2>&1 | \
	  tee $(FLAT_BUILD)/chains.log || { tail -n 1 $(FLAT_BUILD)/chains.log | grep -qx FAIL || echo FAIL; exit 1; }
