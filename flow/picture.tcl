# A picture of a layout from its DEF, about PICTURE_WIDTH pixels wide, without the supply nets.
# With PICTURE_CONGESTION set, a placed DEF under the congestion map of a fresh global route.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach {control value} {Nets/Power false Nets/Ground false Instances/Physical/Fill\ cell false} {
    lappend options -display_option [list $control $value]
}

if {[info exists ::env(PICTURE_CONGESTION)]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion -congestion_report_file [file rootname $::env(PICTURE_FILE)].rpt
    lappend options -display_option [list "Heat Maps/Routing Congestion" true]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
