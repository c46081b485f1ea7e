# DESIGN
export DESIGN_NAME = aeq_tile
export DESIGN_NICKNAME = aeq_tile
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE = $(AEQ_ROOT)/constraints/aeq_tile_func.sdc

include $(AEQ_ROOT)/flow/common/asap7.mk

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
