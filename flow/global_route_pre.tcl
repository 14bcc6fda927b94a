# Before global routing

# Move signal wire off M2 and M3
# With the stock 0.25 on every layer, the first detailed-routing pass left
# 8,000 end-of-line and 2,000 short violations on M2, which carried 103 mm of
# wire, while M7 carried 3 mm. Less room on M2 and M3 sends long wires up and
# leaves M2 to pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
