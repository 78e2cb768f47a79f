# Settings that break the targets on purpose: a denser floorplan, signals on
# M8 and a thinner south band than the data macro row sits on.
source flow/settings.tcl
set target_utilisation 0.60
set max_routing_layer M8
set south_band 40.0
