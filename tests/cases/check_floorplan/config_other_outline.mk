# Flow settings with a die 4.32 um wider and 2.16 um taller than the frozen one
export DIE_AREA              = 0 0 236.520 118.260
export CORE_AREA             = 2.16 2.16 234.360 116.100
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
