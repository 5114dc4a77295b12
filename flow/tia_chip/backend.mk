# tia_chip clock trees, routing and layout

CHIP_SCRATCH ?= build/backend_chip
CHIP_RUN = $(CHIP_ENV) $(OPENROAD) -no_init -exit -threads $(THREADS)

.PHONY: chip-cts chip-cts-repair chip-route-global chip-route chip-finish chip-final-image chip-tree-timing

# Build the clock trees
chip-cts: chip-place
	@$(STAGE) chip-cts $(CHIP_BUILD)/stamps/cts $(CHIP_BUILD)/logs/cts.log \
	  $(CHIP_BUILD)/place.odb $(CHIP_TIMED) flow/tia_chip/cts.tcl flow/tia_chip/detours.tcl -- \
	  $(CHIP_RUN) flow/tia_chip/cts.tcl
	@grep -h "^core_clk \|registers: \|from the mux\|from its clock" $(CHIP_BUILD)/logs/cts.log

# Repair after the tree: slow setup and hold in func and capture, fast hold in both, then the buffer chains
chip-cts-repair: chip-cts
	@$(STAGE) chip-cts-setup $(CHIP_BUILD)/stamps/cts_setup $(CHIP_BUILD)/logs/cts_setup.log \
	  $(CHIP_BUILD)/cts.odb $(CHIP_TIMED) flow/tia_chip/cts_setup.tcl -- \
	  env CHIP_MODE=func CHIP_FROM=cts CHIP_TO=cts_setup $(CHIP_RUN) flow/tia_chip/cts_setup.tcl
	@$(STAGE) chip-cts-capture $(CHIP_BUILD)/stamps/cts_capture $(CHIP_BUILD)/logs/cts_capture.log \
	  $(CHIP_BUILD)/cts_setup.odb $(CHIP_TIMED) flow/tia_chip/cts_setup.tcl -- \
	  env CHIP_MODE=capture CHIP_FROM=cts_setup CHIP_TO=cts_capture $(CHIP_RUN) flow/tia_chip/cts_setup.tcl
	@$(STAGE) chip-cts-hold-func $(CHIP_BUILD)/stamps/cts_hold_func $(CHIP_BUILD)/logs/cts_hold_func.log \
	  $(CHIP_BUILD)/cts_capture.odb $(CHIP_TIMED) flow/tia_chip/cts_hold.tcl -- \
	  env CHIP_MODE=func CHIP_FROM=cts_capture CHIP_TO=cts_hold_func $(CHIP_RUN) flow/tia_chip/cts_hold.tcl
	@$(STAGE) chip-cts-hold $(CHIP_BUILD)/stamps/cts_hold $(CHIP_BUILD)/logs/cts_hold.log \
	  $(CHIP_BUILD)/cts_hold_func.odb $(CHIP_TIMED) flow/tia_chip/cts_hold.tcl -- \
	  env CHIP_MODE=capture CHIP_FROM=cts_hold_func CHIP_TO=cts_hold $(CHIP_RUN) flow/tia_chip/cts_hold.tcl
	@$(STAGE) chip-cts-chains $(CHIP_BUILD)/stamps/cts_chains $(CHIP_BUILD)/logs/cts_chains.log \
	  $(CHIP_BUILD)/cts_hold.odb $(CHIP_TIMED) flow/tia_chip/cts_chains.tcl -- \
	  env CHIP_FROM=cts_hold CHIP_TO=cts_chains $(CHIP_RUN) flow/tia_chip/cts_chains.tcl

# Route globally, protect the channel edges and fill the rows
chip-route-global: chip-cts-repair
	@$(STAGE) chip-route-global $(CHIP_BUILD)/stamps/global_route $(CHIP_BUILD)/logs/global_route.log \
	  $(CHIP_BUILD)/cts_chains.odb $(CHIP_TIMED) flow/tia_chip/global_route.tcl -- \
	  $(CHIP_RUN) flow/tia_chip/global_route.tcl
	@grep -h "^Total \|^global route:" $(CHIP_BUILD)/logs/global_route.log

# Route in detail
chip-route: chip-route-global
	@$(STAGE) chip-route $(CHIP_BUILD)/stamps/route $(CHIP_BUILD)/logs/route.log \
	  $(CHIP_BUILD)/global_route.odb $(CHIP_TIMED) flow/tia_chip/route.tcl -- \
	  $(CHIP_RUN) flow/tia_chip/route.tcl
	@grep -h "^route:\|ANT-" $(CHIP_BUILD)/logs/route.log

# ECO on the routed database
# It reads the parasitics of a sign-off of the routed database as it stands (make chip-eco-parasitics runs the slack
# check on it into $(SIGNOFF_OUT)/tia_chip_route). Two sessions choose larger gates on the paths that miss setup at
# the slow corner, in func and then in capture mode (flow/tia_chip/eco_setup.tcl); the third applies them, puts a
# delay cell on each capture-mode hold path below the margin at the fast corner and routes every touched net
# (flow/tia_chip/eco_route.tcl). make chip-finish CHIP_FINISH_FROM=route_eco then builds the final database from
# it; the default builds from route.odb.
CHIP_ECO_SIGNOFF ?= $(SIGNOFF_OUT)/tia_chip_route
CHIP_ECO_SLOW_SPEF ?= $(CHIP_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CHIP_ECO_SPEF ?= $(CHIP_ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
CHIP_ECO_ENV = env CHIP_ECO_SLOW_SPEF=$(abspath $(CHIP_ECO_SLOW_SPEF)) CHIP_ECO_SPEF=$(abspath $(CHIP_ECO_SPEF))
.PHONY: chip-eco-parasitics chip-eco
chip-eco-parasitics:
	$(MAKE) --no-print-directory chip-finish CHIP_FINISH_FROM=route
	@mkdir -p $(dir $(CHIP_ECO_SIGNOFF))
	-signoff run signoff/tia_chip.toml --only slack --out $(CHIP_ECO_SIGNOFF) -j $(SIGNOFF_JOBS) \
	  | tee $(CHIP_ECO_SIGNOFF).txt
	@test -s $(CHIP_ECO_SLOW_SPEF) && test -s $(CHIP_ECO_SPEF) || \
	  { echo "chip-eco-parasitics: the sign-off wrote no parasitics" >&2; exit 1; }

chip-eco: chip-route
	@$(STAGE) chip-eco-setup-func $(CHIP_BUILD)/stamps/eco_setup_func $(CHIP_BUILD)/logs/eco_setup_func.log \
	  $(CHIP_BUILD)/route.odb $(CHIP_ECO_SLOW_SPEF) $(CHIP_TIMED) flow/tia_chip/eco_common.tcl flow/common/eco_sizing.tcl \
	  flow/tia_chip/eco_setup.tcl -- \
	  $(CHIP_ECO_ENV) CHIP_MODE=func CHIP_ECO_SIZES= $(CHIP_RUN) flow/tia_chip/eco_setup.tcl
	@$(STAGE) chip-eco-setup-capture $(CHIP_BUILD)/stamps/eco_setup_capture \
	  $(CHIP_BUILD)/logs/eco_setup_capture.log \
	  $(CHIP_BUILD)/route.odb $(CHIP_ECO_SLOW_SPEF) $(CHIP_BUILD)/eco_sizes_func.txt $(CHIP_TIMED) \
	  flow/tia_chip/eco_common.tcl flow/common/eco_sizing.tcl flow/tia_chip/eco_setup.tcl -- \
	  $(CHIP_ECO_ENV) CHIP_MODE=capture CHIP_ECO_SIZES=$(abspath $(CHIP_BUILD))/eco_sizes_func.txt \
	  $(CHIP_RUN) flow/tia_chip/eco_setup.tcl
	@$(STAGE) chip-eco-route $(CHIP_BUILD)/stamps/route_eco $(CHIP_BUILD)/logs/route_eco.log \
	  $(CHIP_BUILD)/route.odb $(CHIP_ECO_SPEF) $(CHIP_BUILD)/eco_sizes_func.txt $(CHIP_BUILD)/eco_sizes_capture.txt \
	  $(CHIP_TIMED) flow/tia_chip/eco_common.tcl flow/common/eco_sizing.tcl flow/tia_chip/eco_route.tcl -- \
	  $(CHIP_ECO_ENV) "CHIP_ECO_SIZES=$(abspath $(CHIP_BUILD))/eco_sizes_func.txt $(abspath $(CHIP_BUILD))/eco_sizes_capture.txt" \
	  $(CHIP_RUN) flow/tia_chip/eco_route.tcl
	@grep -h "^eco: .*setup at\|^eco: round\|^eco: [0-9]\|^eco: capture-mode\|^eco: [0-9]* router" \
	  $(CHIP_BUILD)/logs/eco_setup_func.log $(CHIP_BUILD)/logs/eco_setup_capture.log $(CHIP_BUILD)/logs/route_eco.log

# Write the final database and the GDS with seal ring and fill
CHIP_FINISH_FROM ?= route
chip-finish: $(if $(filter route_eco,$(CHIP_FINISH_FROM)),chip-eco,chip-route)
	@$(STAGE) chip-finish $(CHIP_BUILD)/stamps/finish $(CHIP_BUILD)/logs/finish.log \
	  $(CHIP_BUILD)/$(CHIP_FINISH_FROM).odb $(CHIP_COMMON) flow/tia_chip/finish.tcl flow/tia_chip/fill.py -- \
	  env CHIP_FINISH_FROM=$(CHIP_FINISH_FROM) $(CHIP_RUN) flow/tia_chip/finish.tcl
	@grep -h "^finish:\|^fill:" $(CHIP_BUILD)/logs/finish.log

# Draw the routed chip, off screen
# It draws the final database as it stands and builds nothing: as a prerequisite, chip-finish would rebuild the
# database from route.odb (its default CHIP_FINISH_FROM) over the one that the ECO gave.
chip-final-image:
	@$(STAGE) chip-final-image $(CHIP_BUILD)/stamps/final_image $(CHIP_BUILD)/logs/final_image.log \
	  $(CHIP_BUILD)/final.odb flow/tia_chip/final_image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(CHIP_ENV) $(OPENROAD) -no_init -no_splash -gui -exit flow/tia_chip/final_image.tcl
	@echo "chip-final-image: $(CHIP_BUILD)/final.png"

# Timing of a built tree in each mode and corner, one session each
CHIP_TREE_STAGE ?= cts_chains
chip-tree-timing:
	@for report in $(CHIP_REPORTS); do \
	  mode=$${report%:*}; corner=$${report#*:}; \
	  $(STAGE) chip-tree-timing-$(CHIP_TREE_STAGE)-$$mode-$$corner \
	    $(CHIP_BUILD)/stamps/tree-timing-$(CHIP_TREE_STAGE)-$$mode-$$corner \
	    $(CHIP_BUILD)/logs/tree-timing-$(CHIP_TREE_STAGE)-$$mode-$$corner.log \
	    $(CHIP_BUILD)/$(CHIP_TREE_STAGE).odb $(CHIP_TIMED) flow/tia_chip/tree_timing.tcl -- \
	    $(CHIP_ENV) CHIP_STAGE=$(CHIP_TREE_STAGE) CHIP_MODE=$$mode CHIP_CORNER=$$corner \
	      $(OPENROAD) -no_init -exit -threads $(THREADS) flow/tia_chip/tree_timing.tcl || exit 1; \
	  cat $(CHIP_BUILD)/reports/$(CHIP_TREE_STAGE)_$${mode}_$$corner.txt; \
	done
