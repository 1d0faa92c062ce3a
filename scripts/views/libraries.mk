# Corner libraries of the flow, as its configuration and the platform name them

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
include $(PROJECT_ROOT)/flow/config.mk
include $(PLATFORM_DIR)/config.mk

libraries:
	@echo SS $(SLOW_LIB_FILES)
	@echo TT $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
	@echo FF $(FAST_LIB_FILES)
