# Before detailed routing: the nets list their terminals in a fixed order
# (net_order.tcl), so that the router repeats its result from the same
# global routing.
source $::env(FLOW_DIR)/net_order.tcl
sort_net_terminals
