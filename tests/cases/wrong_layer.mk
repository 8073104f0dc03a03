# settings that route signals on TopMetal1
export CORE_UTIL_TARGET = 56
export PLACED_UTIL_TARGET = 52
export MACRO_HALO = 10
export MAX_ROUTING_LAYER = TopMetal1
