# Power grid of morlaix

source flow/settings.tcl
set stage_input $build/3_scan/$top.odb
source flow/load.tcl

# supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# core grid
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their met4 supply rails meet the met5 straps that cross them
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# block supply pins
# Each met5 strap gets a pin at both ends, where the chip's grid feeds it, so that the drop is
# analysed from the west and east edges only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met5 [[[ord::get_db] getTech] findLayer met5]
set die [$block getDieArea]
set pin_length [expr {round($supply_pin_length * $dbu)}]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set ends 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne $met5 || [$wire isVia]} continue
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
            foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                  [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 $x0 [$wire yMin] $x1 [$wire yMax]
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    puts "pdn: $net_name has $ends pins on met5"
}

# checks
foreach net_name {VPWR VGND} {
    check_power_grid -net $net_name
}

file mkdir $build/4_pdn
write_db $build/4_pdn/$top.odb
