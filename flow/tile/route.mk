# detailed routing, also in the repair round
export DETAILED_ROUTE_END_ITERATION = 64
