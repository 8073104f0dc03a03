# settings whose top signal layer depends on a conditional that names no flow variant
export CORE_UTIL_TARGET = 56
export PLACED_UTIL_TARGET = 52
export MACRO_HALO = 10
export MAX_ROUTING_LAYER = Metal5
ifdef WIDE_ROUTING
export MAX_ROUTING_LAYER = TopMetal1
endif
