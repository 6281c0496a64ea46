export PLATFORM          = asap7
export CORE_UTILIZATION  = 46
export MAX_ROUTING_LAYER = M7
