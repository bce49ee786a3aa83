# Compact flow settings with a die 4.32 um wider and 2.16 um taller than the
# locked one
include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/compact/config.mk

export DIE_AREA  = 0 0 217.080 108.540
export CORE_AREA = 2.16 2.16 214.920 106.380
