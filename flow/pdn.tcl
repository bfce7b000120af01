# Power grid
# met1 rails, met4 straps up and met5 straps across. met5 runs over the SRAMs and lands on their met4 rings.
# The grid is fed at the met5 strap ends on the west and east edges.

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# Core grid
define_pdn_grid -name core -starts_with GROUND
add_pdn_stripe -grid core -layer met1 -width $::flow(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $::flow(met4_width) -pitch $::flow(met4_pitch) -offset 20
# The first met5 pair is centred on the bottom ring bars of the upright SRAMs (vssd1 at 2.23 um, vccd1 at 5.63 um
# from their lower edge, which sits one tie-off band above the core), because their rings turn horizontal
# and a crossing strap would miss them.
add_pdn_stripe -grid core -layer met5 -width $::flow(met5_width) -pitch $::flow(met5_pitch) \
  -offset [expr {$band_y + 2.23}] -spacing 1.8 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
define_pdn_grid -name sram -macro -cells $::flow(sram_master) -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
