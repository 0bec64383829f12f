export DESIGN_NAME = psw_port
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/psw_port.sdc

# libraries and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
include $(PROJECT_ROOT)/flow/common/corners.mk

# synthesis
include $(PROJECT_ROOT)/flow/common/synth.mk
# The egress FIFO's 12 slots of 261 bits are flops, which the memory check counts as 16 rows of its
# 4-bit index (4,176 bits).
export SYNTH_MEMORY_MAX_BITS = 4200

# floorplan and placement
include $(PROJECT_ROOT)/flow/psw_port/layout.mk
