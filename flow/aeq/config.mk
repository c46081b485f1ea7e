# DESIGN
export DESIGN_NAME = aeq
export DESIGN_NICKNAME = aeq
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(AEQ_ROOT)/constraints/aeq_func.sdc

include $(AEQ_ROOT)/flow/common/asap7.mk

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 909

# HARDENED TILE
# The tile enters as its abstract and its slow view.
export ADDITIONAL_LEFS = $(TOP_TILE_VIEWS)/aeq_tile.lef
export ADDITIONAL_LIBS = $(TOP_TILE_VIEWS)/aeq_tile_SS.lib
