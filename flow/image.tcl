# Layout picture of a saved stage, read from its DEF

set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $::env(FLOW_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(IMAGE_DEF)

# Supply nets would hide the cells at this scale. A placed stage shows its cell density,
# a routed one its signal wires.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Layers/met5 false}}
if {[info exists ::env(IMAGE_DENSITY)]} {
  lappend options -display_option {Layers/met4 false} -display_option {{Heat Maps/Placement Density} true}
} else {
  lappend options -display_option {{Instances/Physical/Fill cell} false}
}
save_image -resolution 6 {*}$options $::env(IMAGE_PNG)
