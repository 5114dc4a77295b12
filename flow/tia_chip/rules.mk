# tia_chip flow targets

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STAGE ?= flow/common/run_stage.sh

CHIP_BUILD ?= build/tia_chip
CHANNEL_BUILD ?= build/tia_channel
CHANNEL_ABSTRACT ?= $(CHANNEL_BUILD)/abstract
CHANNEL_CHAINS ?= $(CHANNEL_BUILD)/scan_chains.txt
CHIP_VERILOG ?= $(sort $(wildcard rtl/chip/*.v)) $(sort $(wildcard rtl/common/*.v))
CHIP_SDC = constraints/tia_chip.sdc
CHIP_ORFS = $(CHIP_BUILD)/orfs/results/ihp-sg13g2/tia_chip/base
CHIP_VIEWS = $(CHANNEL_ABSTRACT)/tia_channel.lef $(CHANNEL_ABSTRACT)/tia_channel_slow.lib \
  $(CHANNEL_ABSTRACT)/tia_channel_fast.lib $(CHANNEL_ABSTRACT)/tia_channel_typ.lib
CHIP_COMMON = flow/tia_chip/setup.tcl flow/tia_chip/settings.tcl $(CHIP_VIEWS)
CHIP_TIMED = $(CHIP_COMMON) $(CHIP_SDC)

# Size the core
# CHIP_CORE_SIDE is "utilization" for the settings' utilization over the measured areas, "fit" for the least side
# that holds the partitions, or a side in um. The partition outline is drawn so that the utilization side holds it.
CHIP_CORE_SIDE ?= utilization
CHANNEL_DB ?= $(CHANNEL_BUILD)/detail.odb
# A zone map of flow/tia_chip/zones for a trial; empty takes the one that the settings name
CHIP_ZONE_MAP ?=
CHIP_ZONES = flow/tia_chip/zones.tcl $(sort $(wildcard flow/tia_chip/zones/*.tcl))

CHIP_ENV = env CHIP_FLOW=$(CURDIR)/flow/tia_chip CHIP_BUILD=$(abspath $(CHIP_BUILD)) \
  CHANNEL_ABSTRACT=$(abspath $(CHANNEL_ABSTRACT)) CHANNEL_CHAINS=$(abspath $(CHANNEL_CHAINS)) \
  CHIP_SDC=$(CURDIR)/$(CHIP_SDC) CHIP_NETLIST=$(abspath $(CHIP_BUILD))/synth.v \
  CHIP_CORE_SIDE=$(CHIP_CORE_SIDE) TIA_ZONE_MAP=$(CHIP_ZONE_MAP) \
  CHANNEL_AREA_FILE=$(abspath $(CHIP_BUILD))/channel_area.txt \
  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
CHIP_OPENROAD = $(CHIP_ENV) $(OPENROAD) -no_init -exit -threads $(THREADS)
CHIP_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/tia_chip/config.mk FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) \
  CHIP_BUILD=$(abspath $(CHIP_BUILD)) CHANNEL_ABSTRACT=$(abspath $(CHANNEL_ABSTRACT)) \
  CHIP_VERILOG_FILES="$(abspath $(CHIP_VERILOG))"

.PHONY: chip-synth chip-channel-area chip-floorplan chip-macros chip-scan chip-pdn chip-global chip-stitch chip-place chip-timing \
  chip-image check-chip clean-chip

# Synthesize with the channel as a hard macro
chip-synth:
	@$(STAGE) chip-synth $(CHIP_BUILD)/stamps/synth $(CHIP_BUILD)/logs/synth.log \
	  $(CHIP_VERILOG) $(CHIP_VIEWS) flow/tia_chip/config.mk flow/tia_chip/count_cells.py -- \
	  bash -c '$(CHIP_ORFS_MAKE) clean_synth synth && \
	    cp $(CHIP_ORFS)/1_2_yosys.v $(CHIP_BUILD)/synth.v && \
	    python3 flow/tia_chip/count_cells.py $(CHIP_BUILD)/orfs/reports/ihp-sg13g2/tia_chip/base/synth_stat.txt \
	      $(CHIP_BUILD)/cells.txt'
	@cat $(CHIP_BUILD)/cells.txt

# Measure the placed channel
chip-channel-area:
	@$(STAGE) chip-channel-area $(CHIP_BUILD)/stamps/channel_area $(CHIP_BUILD)/logs/channel_area.log \
	  $(CHANNEL_DB) flow/tia_chip/channel_area.tcl -- \
	  env CHANNEL_DB=$(abspath $(CHANNEL_DB)) CHIP_BUILD=$(abspath $(CHIP_BUILD)) \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) flow/tia_chip/channel_area.tcl

# Place the pads and size the die
chip-floorplan: chip-synth chip-channel-area
	@$(STAGE) chip-floorplan $(CHIP_BUILD)/stamps/floorplan $(CHIP_BUILD)/logs/floorplan.log \
	  $(CHIP_BUILD)/synth.v $(CHIP_BUILD)/channel_area.txt $(CHIP_COMMON) flow/tia_chip/floorplan.tcl \
	  flow/tia_chip/pads.tcl -- \
	  $(CHIP_OPENROAD) flow/tia_chip/floorplan.tcl
	@grep -h "^core:\|^die:\|^pad ring:" $(CHIP_BUILD)/logs/floorplan.log

# Place the partitions, the result buffer and the blockages
chip-macros: chip-floorplan
	@$(STAGE) chip-macros $(CHIP_BUILD)/stamps/macros $(CHIP_BUILD)/logs/macros.log \
	  $(CHIP_BUILD)/floorplan.odb $(CHIP_COMMON) $(CHIP_ZONES) flow/tia_chip/macros.tcl -- \
	  $(CHIP_OPENROAD) flow/tia_chip/macros.tcl

# Replace flops by scan flops ahead of the grid
chip-scan: chip-macros
	@$(STAGE) chip-scan $(CHIP_BUILD)/stamps/scan $(CHIP_BUILD)/logs/scan.log \
	  $(CHIP_BUILD)/macros.odb $(CHIP_TIMED) flow/tia_chip/scan.tcl -- \
	  $(CHIP_OPENROAD) flow/tia_chip/scan.tcl

# Build the ring and the grid
chip-pdn: chip-scan
	@$(STAGE) chip-pdn $(CHIP_BUILD)/stamps/pdn $(CHIP_BUILD)/logs/pdn.log \
	  $(CHIP_BUILD)/scan.odb $(CHIP_COMMON) flow/tia_chip/pdn.tcl flow/tia_chip/pad_straps.tcl -- \
	  $(CHIP_OPENROAD) flow/tia_chip/pdn.tcl

# Place the capture registers and spread the rest
chip-global: chip-pdn
	@$(STAGE) chip-global $(CHIP_BUILD)/stamps/global_place $(CHIP_BUILD)/logs/global_place.log \
	  $(CHIP_BUILD)/pdn.odb $(CHIP_TIMED) $(CHIP_ZONES) flow/tia_chip/global_place.tcl flow/tia_chip/detours.tcl -- \
	  $(CHIP_OPENROAD) flow/tia_chip/global_place.tcl

# Stitch the chains by location
chip-stitch: chip-global
	@$(STAGE) chip-stitch $(CHIP_BUILD)/stamps/stitch $(CHIP_BUILD)/logs/stitch.log \
	  $(CHIP_BUILD)/global_place.odb $(CHIP_TIMED) $(CHANNEL_CHAINS) flow/tia_chip/stitch.tcl -- \
	  $(CHIP_OPENROAD) flow/tia_chip/stitch.tcl
	@grep -h "^stitch:" $(CHIP_BUILD)/logs/stitch.log

# Legalize and repair, in func mode and then in capture mode
chip-place: chip-stitch
	@$(STAGE) chip-place $(CHIP_BUILD)/stamps/place_func $(CHIP_BUILD)/logs/place.log \
	  $(CHIP_BUILD)/stitch.odb $(CHIP_TIMED) flow/tia_chip/detail_place.tcl flow/tia_chip/detours.tcl -- \
	  $(CHIP_OPENROAD) flow/tia_chip/detail_place.tcl
	@$(STAGE) chip-place-capture $(CHIP_BUILD)/stamps/place $(CHIP_BUILD)/logs/place_capture.log \
	  $(CHIP_BUILD)/place_func.odb $(CHIP_TIMED) flow/tia_chip/capture_repair.tcl -- \
	  $(CHIP_OPENROAD) flow/tia_chip/capture_repair.tcl

# Report placed timing, one session for each mode and corner
CHIP_REPORTS = func:slow capture:slow shift:slow bist:slow func:fast capture:fast shift:fast bist:fast
chip-timing: chip-place
	@for report in $(CHIP_REPORTS); do \
	  mode=$${report%:*}; corner=$${report#*:}; \
	  $(STAGE) chip-timing-$$mode-$$corner $(CHIP_BUILD)/stamps/timing-$$mode-$$corner \
	    $(CHIP_BUILD)/logs/timing-$$mode-$$corner.log \
	    $(CHIP_BUILD)/place.odb $(CHIP_TIMED) flow/tia_chip/timing.tcl -- \
	    $(CHIP_ENV) CHIP_MODE=$$mode CHIP_CORNER=$$corner $(OPENROAD) -no_init -exit -threads $(THREADS) \
	      flow/tia_chip/timing.tcl || exit 1; \
	  cat $(CHIP_BUILD)/reports/place_$${mode}_$$corner.txt; \
	done

# Draw the placed chip
chip-image: chip-place
	@$(STAGE) chip-image $(CHIP_BUILD)/stamps/image $(CHIP_BUILD)/logs/image.log \
	  $(CHIP_BUILD)/place.odb flow/tia_chip/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(CHIP_ENV) $(OPENROAD) -no_init -no_splash -gui -exit flow/tia_chip/image.tcl
	@echo "chip-image: $(CHIP_BUILD)/place.png"

# Hold the placed chip to the floorplan and scan targets
check-chip: chip-place
	@test -f scripts/check_placed.tcl || { echo "check-chip: scripts/check_placed.tcl is missing" >&2; exit 1; }
	$(CHIP_ENV) TIA_ROOT=$(CURDIR) TIA_BUILD=$(abspath $(CHIP_BUILD)) TIA_LEVEL=tia_chip TIA_THREADS=$(THREADS) \
	  TIA_DB=$(abspath $(CHIP_BUILD))/place.odb TIA_CHAINS=$(abspath $(CHIP_BUILD))/scan_chains.txt \
	  TIA_SETTINGS=$(CURDIR)/flow/tia_chip/settings.tcl TIA_CHECK_ARGS="$(CHECK_ARGS)" \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/check_placed.tcl

# Hold the routed chip's signal routing to Metal5
# It reads the final database as it stands and builds nothing (CHECK_ROUTING_DB names another database).
CHECK_ROUTING_DB ?= $(CHIP_BUILD)/final.odb
.PHONY: check-chip-routing
check-chip-routing:
	@test -f scripts/check_routing.tcl || { echo "check-chip-routing: scripts/check_routing.tcl is missing" >&2; exit 1; }
	$(CHIP_ENV) TIA_DB=$(abspath $(CHECK_ROUTING_DB)) $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/check_routing.tcl

clean-chip:
	rm -rf $(CHIP_BUILD)

-include flow/tia_chip/backend.mk

# Count the nets that must go around a partition, for the placed chip and for each zone map
# The maps are counted on the database with the pads and partitions placed; the placed count reads the database
# that the detour stage starts from (CROSSINGS_PLACED_DB names another). Reports in build/tia_chip/crossings.
CROSSINGS_PLACED_DB ?= $(CHIP_BUILD)/stitch.odb
.PHONY: chip-crossings
chip-crossings:
	@mkdir -p $(CHIP_BUILD)/crossings
	@for map in $(CHIP_ZONES); do \
	  case $$map in */zones/*) ;; *) continue ;; esac; \
	  name=$$(basename $$map .tcl); \
	  $(CHIP_ENV) CROSSINGS_DB=$(abspath $(CHIP_BUILD))/macros.odb CROSSINGS_MAP=$(CURDIR)/$$map \
	    CROSSINGS_OUT=$(abspath $(CHIP_BUILD))/crossings/$$name.txt \
	    $(OPENROAD) -no_init -exit -threads 1 flow/tia_chip/crossings.tcl > $(CHIP_BUILD)/crossings/$$name.log 2>&1 \
	    || { tail -20 $(CHIP_BUILD)/crossings/$$name.log; exit 1; }; \
	  head -5 $(CHIP_BUILD)/crossings/$$name.txt; \
	done
	@if [ -f $(CROSSINGS_PLACED_DB) ]; then \
	  $(CHIP_ENV) CROSSINGS_DB=$(abspath $(CROSSINGS_PLACED_DB)) CROSSINGS_MAP=placed \
	    CROSSINGS_OUT=$(abspath $(CHIP_BUILD))/crossings/placed.txt \
	    $(OPENROAD) -no_init -exit -threads 1 flow/tia_chip/crossings.tcl > $(CHIP_BUILD)/crossings/placed.log 2>&1 \
	    || { tail -20 $(CHIP_BUILD)/crossings/placed.log; exit 1; }; \
	  head -5 $(CHIP_BUILD)/crossings/placed.txt; \
	else echo "chip-crossings: no placed database $(CROSSINGS_PLACED_DB)" >&2; exit 1; fi

# Count the nets around the partitions and their repeaters on a built database (the final one unless DETOUR_DB names
# another)
DETOUR_DB ?= $(CHIP_BUILD)/final.odb
.PHONY: chip-detour-count
chip-detour-count:
	@mkdir -p $(CHIP_BUILD)/crossings
	@DETOUR_DB=$(abspath $(DETOUR_DB)) $(OPENROAD) -no_init -exit -threads 1 flow/tia_chip/detour_count.tcl \
	  > $(CHIP_BUILD)/crossings/detour_count.log 2>&1 || { tail -5 $(CHIP_BUILD)/crossings/detour_count.log; exit 1; }
	@grep "^detours:" $(CHIP_BUILD)/crossings/detour_count.log

# Find func and bist paths that go around a partition twice in one cycle, one session for each mode
CHECK_CROSSING_DB ?= $(CHIP_BUILD)/final.odb
.PHONY: check-double-crossing
check-double-crossing:
	@test -f scripts/check_double_crossing.tcl || { echo "check-double-crossing: script missing" >&2; exit 1; }
	@for mode in func bist; do \
	  $(CHIP_ENV) TIA_DB=$(abspath $(CHECK_CROSSING_DB)) TIA_MODE=$$mode \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/check_double_crossing.tcl || exit 1; \
	done
