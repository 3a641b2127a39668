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
# With PICTURE_MARKS set, the picture covers the die exactly, and the places of the instances named
# in PICTURE_MARK go to PICTURE_MARKS in microns, for flow/mark_picture.py to ring.
if {[info exists ::env(PICTURE_MARKS)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    lappend options -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
    set file [open $::env(PICTURE_MARK)]
    set names [split [string trim [read $file]] \n]
    close $file
    set file [open $::env(PICTURE_MARKS) w]
    puts $file [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "no instance $name" }
        set box [$inst getBBox]
        puts $file [format "mark %.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    close $file
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
