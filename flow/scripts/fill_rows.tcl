# Filler goes in ahead of the router, which then routes around it. The kit's decap cells break a Metal1 rule, so FILL_CELLS holds plain fillers only.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
