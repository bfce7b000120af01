# Settings of the functional ECO on the released layout

# Timing repair of the changed paths. The patch cells are placed beside their loads, not by a timing-driven
# placer, so setup repair works to a wider margin than the release's.
set ::flow(eco_setup_margin) 0.4
set ::flow(eco_hold_margin) 0.1
set ::flow(eco_repair_rounds) 5

# The fix stage's electrical repair aims this far (%) inside the slew and capacitance limits, since a
# repair's own short routes can add a little to what the estimate saw
set ::flow(eco_slew_margin) 2
