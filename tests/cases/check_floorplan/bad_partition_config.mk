# Partition settings with routing on met5
export MAX_ROUTING_LAYER = met5
