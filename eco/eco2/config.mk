# Hummock-ATG release 2.1 (eco2): settings for OpenROAD-flow-scripts
#
# The compact derivative's settings with the eco2 copy of the sources, for
# the equivalence reference and the ECO's report and GDS steps.

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/compact/config.mk

export COMPACT_DESIGN = $(PROJECT_ROOT)/build/eco2/design.json
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(COMPACT_DESIGN)))
