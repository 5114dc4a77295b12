# tia_channel clock tree, routing and layout

CHANNEL_SCRATCH ?= build/backend_channel
CHANNEL_BACKEND = $(CHANNEL_COMMON) $(CHANNEL_SDC)

.PHONY: channel-cts
channel-cts: channel-place
	@$(STAGE) cts $(CHANNEL_BUILD)/stamps/cts $(CHANNEL_BUILD)/logs/cts.log \
	  $(CHANNEL_BUILD)/detail.odb $(CHANNEL_BACKEND) flow/tia_channel/cts.tcl -- \
	  $(CHANNEL_ENV) $(OPENROAD_RUN) flow/tia_channel/cts.tcl

.PHONY: channel-route
channel-route: channel-cts
	@$(STAGE) route $(CHANNEL_BUILD)/stamps/route $(CHANNEL_BUILD)/logs/route.log \
	  $(CHANNEL_BUILD)/cts.odb $(CHANNEL_BACKEND) flow/tia_channel/route.tcl -- \
	  $(CHANNEL_ENV) $(OPENROAD_RUN) flow/tia_channel/route.tcl

# Repair the sign-off's slew misses on the routed database
# It reads the slow parasitics that a sign-off slack run writes for the routed partition (make channel-eco-parasitics).
CHANNEL_ECO_SIGNOFF ?= $(CHANNEL_SCRATCH)/eco_signoff
CHANNEL_ECO_SPEF ?= $(CHANNEL_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CHANNEL_ECO_FAST_SPEF = $(dir $(CHANNEL_ECO_SPEF))fast_1p32V_m40C.spef
.PHONY: channel-eco-parasitics channel-eco
channel-eco-parasitics:
	$(MAKE) --no-print-directory channel-finish CHANNEL_FINISH_FROM=route
	-signoff run signoff/tia_channel.toml --only slack --out $(CHANNEL_ECO_SIGNOFF) -j 8 \
	  | tee $(CHANNEL_ECO_SIGNOFF).txt
	@test -s $(CHANNEL_ECO_SPEF) && test -s $(CHANNEL_ECO_FAST_SPEF) || \
	  { echo "channel-eco-parasitics: the sign-off wrote no parasitics" >&2; exit 1; }

channel-eco: channel-route
	@$(STAGE) eco $(CHANNEL_BUILD)/stamps/eco $(CHANNEL_BUILD)/logs/eco.log \
	  $(CHANNEL_BUILD)/route.odb $(CHANNEL_ECO_SPEF) $(CHANNEL_ECO_FAST_SPEF) $(CHANNEL_BACKEND) flow/common/eco_sizing.tcl \
	  flow/tia_channel/eco.tcl -- \
	  $(CHANNEL_ENV) CHANNEL_ECO_SPEF=$(abspath $(CHANNEL_ECO_SPEF)) $(OPENROAD_RUN) flow/tia_channel/eco.tcl
	@grep -h "^eco:" $(CHANNEL_BUILD)/logs/eco.log

# The picture needs the GUI, drawn off screen
CHANNEL_FINISH_FROM ?= route_eco
.PHONY: channel-finish
channel-finish: $(if $(filter route_eco,$(CHANNEL_FINISH_FROM)),channel-eco,channel-route)
	@$(STAGE) finish $(CHANNEL_BUILD)/stamps/finish $(CHANNEL_BUILD)/logs/finish.log \
	  $(CHANNEL_BUILD)/$(CHANNEL_FINISH_FROM).odb $(CHANNEL_COMMON) flow/tia_channel/finish.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(CHANNEL_ENV) CHANNEL_FINISH_FROM=$(CHANNEL_FINISH_FROM) \
	  $(OPENROAD) -no_init -no_splash -gui -exit -threads $(THREADS) flow/tia_channel/finish.tcl

# Extract the routed partition for its views
.PHONY: channel-extract
channel-extract: channel-finish
	@$(STAGE) extract $(CHANNEL_BUILD)/stamps/extract $(CHANNEL_BUILD)/logs/extract.log \
	  $(CHANNEL_BUILD)/final.odb $(CHANNEL_COMMON) flow/common/extract.tcl -- \
	  $(CHANNEL_ENV) $(OPENROAD_RUN) flow/common/extract.tcl

# Timing after the tree in each mode, slow setup and fast hold
# Each report reads the stage's database from a folder of its own, so that the
# placement reports stay as they are. Routed timing comes from sign-off, which
# extracts the wires.
CHANNEL_TREE_STAGES = cts
.PHONY: channel-tree-timing
channel-tree-timing: channel-cts
	@for stage in $(CHANNEL_TREE_STAGES); do \
	  mkdir -p $(CHANNEL_SCRATCH)/timing-$$stage && \
	  ln -sf $(abspath $(CHANNEL_BUILD))/$$stage.odb $(CHANNEL_SCRATCH)/timing-$$stage/$$stage.odb; \
	  for mode in $(CHANNEL_MODES); do \
	    $(STAGE) timing-$$stage-$$mode $(CHANNEL_BUILD)/stamps/timing-$$stage-$$mode \
	      $(CHANNEL_BUILD)/logs/timing-$$stage-$$mode.log \
	      $(CHANNEL_BUILD)/$$stage.odb $(CHANNEL_BACKEND) flow/common/timing_report.tcl -- \
	      env TIA_ROOT=$(CURDIR) TIA_BUILD=$(abspath $(CHANNEL_SCRATCH))/timing-$$stage TIA_LEVEL=tia_channel \
	      TIA_THREADS=$(THREADS) SIGNOFF_MODE=$$mode TIA_REPORT_DB=$$stage.odb \
	      $(OPENROAD_RUN) <(echo 'set ::clock_tree_built 1; source flow/common/timing_report.tcl') || exit 1; \
	    grep -h "^summary" $(CHANNEL_SCRATCH)/timing-$$stage/reports/timing-$$mode.txt; \
	  done; \
	done
