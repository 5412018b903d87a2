set_routing_layers -signal Metal2-TopMetal1
