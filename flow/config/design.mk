export DESIGN_TOP = pce_top
export RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_PARAMETERS ?= RATE_WIDTH=40
export CLOCK_PORTS = core_clk pclk

# SPEED GRADE
# The layout is closed at the 125 MHz grade's core_clk period, in ns, and
# signed off at 8 and 10 ns (constraints/func.sdc reads CORE_PERIOD). The
# stages that read the constraints hash the period with their inputs, so
# a build at another period is built again, never mixed.
export CORE_PERIOD ?= 8

# KIT
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export CELL_LIB_SLOW = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_MASTERS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
export MACRO_LEFS = $(foreach master,$(MACRO_MASTERS),$(KIT_DIR)/sg13g2_sram/lef/$(master).lef)
export MACRO_LIBS_SLOW = $(foreach master,$(MACRO_MASTERS),$(KIT_DIR)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
export PLACE_SITE = CoreSite
export POWER_NET = VDD
export GROUND_NET = VSS
