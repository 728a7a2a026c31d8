# ECO SETTINGS
# Read by the ECO's repair sessions (flow/eco.tcl) and its routing session (flow/eco_route.tcl).
#
# The ECO on the routed database changes only threshold flavours, whose cells share every shape but the implant, so
# that no wire is routed again: routing a few changed nets walked the whole die at 47 GB and stopped on a pin
# without access point in a net it had not touched (DRT-1231). With 1, it also resizes and buffers, and routes the
# changed nets.
set eco_reroute 0
