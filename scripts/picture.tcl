# ============================================================================
# picture.tcl : layout picture of a DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Optional highlights, which need the viewer's GUI mode (offscreen):
# PICTURE_NETS names a file with one net a line, PICTURE_CELLS a list of
# instance name patterns. Every name must match, or the picture fails.
set options {}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    set handle [open $::env(PICTURE_NETS)]
    set names [split [string trim [read $handle]] \n]
    close $handle
    foreach name $names {
        set name [lindex $name 0]
        if {[[ord::get_db_block] findNet $name] eq "NULL"} {
            error "$::env(PICTURE_NETS): no net $name in $::env(PICTURE_DEF)"
        }
        select -type Net -name $name -highlight 0
    }
    puts "highlighted [llength $names] nets"
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
if {[info exists ::env(PICTURE_CELLS)]} {
    foreach pattern $::env(PICTURE_CELLS) {
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match $pattern [$inst getName]]} {
                select -type Inst -name [$inst getName] -highlight 1
                incr count
            }
        }
        if {$count == 0} {
            error "no instance matches $pattern in $::env(PICTURE_DEF)"
        }
        puts "highlighted $count cells matching $pattern"
    }
}

# Cells and macros only, the grid would hide them. PICTURE_AREA, if given,
# is the window in um (x0 y0 x1 y1).
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area [list -area $::env(PICTURE_AREA)]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$area {*}$options \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
