# Hand-off package

HANDOFF_RULES := $(lastword $(MAKEFILE_LIST))
HANDOFF_SCRIPTS := $(patsubst %/,%,$(dir $(HANDOFF_RULES)))
THREADS ?= 4
STA ?= sta
OPENROAD ?= openroad
STAGE ?= flow/common/run_stage.sh
CHANNEL_BUILD ?= build/tia_channel
CHIP_BUILD ?= build/tia_chip
SIGNOFF_OUT ?= build/signoff
GL_BUILD ?= build/gl
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF).work
HANDOFF_LEVELS ?= tia_channel tia_chip
HANDOFF_MODES ?= func shift capture bist
HANDOFF_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_STDCELL_LIB_DIR ?= $(FLAT_STDCELL_LIB_DIR)

.PHONY: chip-views handoff

# Write the chip's timing views and abstract, one session for each corner
# Each view reads the sign-off's parasitics of its corner.
chip-views:
	@for corner in slow typ fast; do \
	  case $$corner in slow) spef=slow_1p08V_125C;; typ) spef=typ_1p20V_25C;; fast) spef=fast_1p32V_m40C;; esac; \
	  $(STAGE) chip-views-$$corner $(CHIP_BUILD)/stamps/views-$$corner $(CHIP_BUILD)/logs/views-$$corner.log \
	    $(CHIP_BUILD)/final.odb $(SIGNOFF_OUT)/tia_chip/parasitics/$$spef.spef $(CHIP_TIMED) flow/tia_chip/views.tcl -- \
	    $(CHIP_ENV) CHIP_CORNER=$$corner CHIP_SPEF=$(abspath $(SIGNOFF_OUT))/tia_chip/parasitics/$$spef.spef \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) flow/tia_chip/views.tcl || exit 1; \
	done

# Build the package from the final databases, the sign-off runs and the gate-level logs
handoff: $(if $(filter tia_chip,$(HANDOFF_LEVELS)),chip-views)
	@env HANDOFF=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) HANDOFF_LEVELS="$(HANDOFF_LEVELS)" \
	  HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  CHANNEL_BUILD=$(abspath $(CHANNEL_BUILD)) CHIP_BUILD=$(abspath $(CHIP_BUILD)) \
	  SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT)) GL_BUILD=$(abspath $(GL_BUILD)) \
	  FLAT_STDCELL_LIB_DIR=$(HANDOFF_STDCELL_LIB_DIR) STA=$(STA) THREADS=$(THREADS) \
	  bash $(HANDOFF_SCRIPTS)/handoff.sh
