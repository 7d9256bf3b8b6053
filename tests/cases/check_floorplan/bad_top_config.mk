# Top settings with routing only to met4
export MAX_ROUTING_LAYER = met4
