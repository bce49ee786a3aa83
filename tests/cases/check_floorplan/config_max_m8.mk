# Flow settings that route signals on M8, which the seven-layer stack lacks
export DIE_AREA              = 0 0 232.200 116.100
export CORE_AREA             = 2.16 2.16 230.040 113.940
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M8
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
