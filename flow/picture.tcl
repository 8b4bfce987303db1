# Picture of the routed morlaix for the README: openroad -exit flow/picture.tcl

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $build/7_route/$top.def

# macros, cells and signal wires, without the supply grid
save_image -width $picture_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/8_final/$top.png
