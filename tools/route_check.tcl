# ROUTER CHECK
# Counts the violations left on the final wires without routing anything.
detailed_route -check_only -output_drc $::env(ROUTE_CHECK_REPORT)
