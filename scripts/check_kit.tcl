# ============================================================================
# check_kit.tcl : kit views for the project's own checks
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM
set macro_names {fakeram_256x128 fakeregfile_64x64}
array set corner_tag {slow SS fast FF typical TT}

set_thread_count $::env(THREADS)

proc read_kit_lefs {{extra {}}} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach name $::macro_names {
        read_lef $::platform/lef/$name.lef
    }
    foreach lef $extra {
        read_lef $lef
    }
}

# Cell views first, because the first library read sets the time unit
proc read_kit_libraries {corners {partition_views {}}} {
    define_corners {*}$corners
    foreach corner $corners {
        set tag $::corner_tag($corner)
        foreach flavor {RVT LVT SLVT} {
            foreach group {AO OA SIMPLE INVBUF} {
                read_liberty -corner $corner [lindex [glob $::liberty_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*.lib.gz] 0]
            }
            read_liberty -corner $corner $::liberty_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
        }
        foreach name $::macro_names {
            read_liberty -corner $corner $::liberty_dir/$name.lib
        }
        foreach view $partition_views {
            read_liberty -corner $corner [file rootname $view].$corner.lib
        }
    }
}

proc set_check_wire_models {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}
