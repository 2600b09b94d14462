source flow/dar_part/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Layers/Metal2" visible false
gui::set_display_controls "Layers/Metal3" visible false
save_image -resolution 1.0 $::env(PICTURE_PNG)
