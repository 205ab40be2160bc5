# the base slice's settings, with the sources of the patched copy from sources.mk beside this file
include $(dir $(DESIGN_CONFIG))../fmon_slice/config.mk
