# Settings of the functional ECO on the released layout

# New cells move to the middle of their connections this many times before legalization
set ::flow(eco_place_rounds) 10

# Timing repair of the changed paths. The patch cells are placed beside their loads, not by a timing-driven
# placer, so setup repair works to a wider margin than the release's.
set ::flow(eco_setup_margin) 0.4
set ::flow(eco_hold_margin) 0.1
set ::flow(eco_repair_rounds) 3
