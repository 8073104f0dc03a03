# settings that plan 40% utilization
export CORE_UTIL_TARGET = 40
export PLACED_UTIL_TARGET = 40
export MACRO_HALO = 10
export MAX_ROUTING_LAYER = Metal5
