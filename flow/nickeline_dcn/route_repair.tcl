# The repair after routing routes every net again. At the top its incremental global route
# stopped with GRT-0232 after 1.9 hours (top-route-3), so the top keeps its routing and the
# close stage takes the last setup misses by threshold swaps.
set skip_route_repair 1
