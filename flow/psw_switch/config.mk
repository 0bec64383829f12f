export DESIGN_NAME = psw_switch
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/psw_switch.sdc

# libraries and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
include $(PROJECT_ROOT)/flow/common/corners.mk

# synthesis
include $(PROJECT_ROOT)/flow/common/synth.mk

# floorplan and placement
include $(PROJECT_ROOT)/flow/psw_switch/layout.mk
