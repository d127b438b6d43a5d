# Layer range of the nets that an ECO touches. laypnr's set_net_routing binds single nets, which
# OpenROAD's set_routing_layers cannot: that one lowers the top layer of the whole block, and the router
# then routes every net with wires above it again.
set_net_routing -layers $::eco_route_layers [get_nets $::eco_bounded_nets]
