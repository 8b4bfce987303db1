# Congestion map of a trial global route, drawn from the tree stage's DEF

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $build/6_cts/$top.def

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

save_image -width $picture_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $build/trial/congestion.png
