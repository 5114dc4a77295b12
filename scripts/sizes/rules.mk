# Synthesized size by unit

SIZES_RULES := $(lastword $(MAKEFILE_LIST))
SIZES_SCRIPTS := $(patsubst %/,%,$(dir $(SIZES_RULES)))
YOSYS ?= yosys
SIZES_BUILD ?= build/sizes
SIZES_CHANNEL_NETLIST ?= build/tia_channel/synth.v
SIZES_CHIP_NETLIST ?= build/tia_chip/synth.v
SIZES_CHANNEL_CELLS ?= $(dir $(SIZES_CHANNEL_NETLIST))cells.txt
SIZES_CHIP_CELLS ?= $(dir $(SIZES_CHIP_NETLIST))cells.txt
SIZES_LIB_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SIZES_SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SIZES_LIBERTY ?= $(SIZES_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SIZES_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(SIZES_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SIZES_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
SIZES_ENV = env YOSYS=$(YOSYS) SIZES_BUILD=$(SIZES_BUILD) SIZES_LIBERTY="$(SIZES_LIBERTY)"

# Cells and flip-flops of each unit in the flat synthesized netlists of both levels
.PHONY: sizes
sizes:
	@$(SIZES_ENV) bash $(SIZES_SCRIPTS)/sizes.sh tia_channel $(SIZES_CHANNEL_NETLIST) $(SIZES_CHANNEL_CELLS)
	@$(SIZES_ENV) bash $(SIZES_SCRIPTS)/sizes.sh tia_chip $(SIZES_CHIP_NETLIST) $(SIZES_CHIP_CELLS)
