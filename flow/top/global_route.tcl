# Clock nets on M5 to M7

# The tree was built with M5's resistance, and the tile feeds run up to
# 350 um across the band and the channels, so they must not take M2 to M4.
set_routing_layers -clock M5-M7
