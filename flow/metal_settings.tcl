# Settings of a metal-only change on a released final layout

# Layers that new wire of the change may use. met4, via4 and met5 are held, as sign-off's frozen table
# and the mask table check: met5 carries only the grid.
set ::metal(min_layer) met1
set ::metal(max_layer) met3

# The router's time and seed
set ::metal(route_time_limit) 1800
set ::metal(route_seed) 0
