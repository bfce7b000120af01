# Settings of the metal-only change on release 1.3's final layout

# Layers that the change may route on. met4 and met5 are held: met5 carries only the grid, and met4
# stays unless a changed net can't route without it.
set ::metal(min_layer) met1
set ::metal(max_layer) met3

# The router's time and seed
set ::metal(route_time_limit) 1800
set ::metal(route_seed) 0
