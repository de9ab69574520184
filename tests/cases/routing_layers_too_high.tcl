set_routing_layers -signal M2-M9
