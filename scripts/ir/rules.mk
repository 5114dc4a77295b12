# Scan-shift power and IR drop over both levels

# Inputs default to the final databases and the sign-off output folders
IR_BUILD ?= build/ir
IR_THREADS ?= 4
IR_CHANNEL_DB ?= build/tia_channel/final.odb
IR_CHIP_DB ?= build/tia_chip/final.odb
IR_CHANNEL_SIGNOFF ?= build/signoff/tia_channel
IR_CHIP_SIGNOFF ?= build/signoff/tia_chip
IR_CORNER ?= typ_1p20V_25C
IR_SHIFT_CYCLES ?= 3000
IR_SEED ?= 1
IR_CHIP_LIMITS ?= signoff/tia_chip.limits.toml
IR_CHANNEL_LIMITS ?= signoff/tia_channel.limits.toml

IR_ENV = env IR_BUILD=$(IR_BUILD) IR_THREADS=$(IR_THREADS) IR_CHANNEL_DB=$(IR_CHANNEL_DB) \
  IR_CHIP_DB=$(IR_CHIP_DB) IR_CHANNEL_SIGNOFF=$(IR_CHANNEL_SIGNOFF) IR_CHIP_SIGNOFF=$(IR_CHIP_SIGNOFF) \
  IR_CORNER=$(IR_CORNER) IR_SHIFT_CYCLES=$(IR_SHIFT_CYCLES) IR_SEED=$(IR_SEED) \
  IR_CHIP_LIMITS=$(IR_CHIP_LIMITS) IR_CHANNEL_LIMITS=$(IR_CHANNEL_LIMITS)

# Gate-level shift activity of both levels, with their power next to the functional power
.PHONY: shift-power
shift-power:
	@$(IR_ENV) scripts/ir/shift_power.sh

# IR drop at 1.25 times the larger power, each level alone and added; reads what shift-power wrote
.PHONY: ir-combined
ir-combined:
	@$(IR_ENV) scripts/ir/ir_combined.sh

# IR drop of the placed chip's grid, before routing, at the loads of the last sign-off
.PHONY: chip-placed-ir
chip-placed-ir:
	@env CHIP_BUILD=$(CHIP_BUILD) CHANNEL_ABSTRACT=$(CHANNEL_ABSTRACT) IR_BUILD=$(IR_BUILD) scripts/ir/placed_ir.sh
