#!/usr/bin/env tclsh
# ============================================================================
# check_views.tcl : hand-off views present, whole and current
# ============================================================================

if {[llength $argv] < 5 || ([llength $argv] - 1) % 4 != 0} {
    puts stderr "usage: check_views.tcl HANDOFF LEVEL LAYOUT_DIR SIGNOFF_DIR VIEWS ..."
    exit 2
}
set handoff [lindex $argv 0]
set misses 0

proc miss {text} {
    puts "MISS $text"
    incr ::misses
}

proc head_of {path size} {
    set handle [open $path rb]
    set text [read $handle $size]
    close $handle
    return $text
}

proc tail_of {path size} {
    set handle [open $path rb]
    seek $handle [expr {max(0, [file size $path] - $size)}]
    set text [read $handle]
    close $handle
    return $text
}

# ----------------------------------------------------------------------------
# Contents by kind of view
# ----------------------------------------------------------------------------

# The start and the end of each file must be those of its format and level,
# so that a cut-off or foreign file is caught as well as an empty one.
proc check_format {path level} {
    set name [file tail $path]
    switch -glob -- $name {
        *.gds {
            binary scan [head_of $path 4] H8 start
            binary scan [tail_of $path 4096] H* end
            if {$start ne "00060002" || ![regexp {00040400(00)*$} $end]} {
                return "not a whole GDS library"
            }
        }
        *.lef {
            if {![regexp "\nMACRO $level\n" [head_of $path 4096]] ||
                ![regexp "END $level\nEND LIBRARY\\s*$" [tail_of $path 4096]]} {
                return "no whole MACRO $level"
            }
        }
        *.lib {
            set text [head_of $path [file size $path]]
            if {![regexp "cell \\(\"?$level\"?\\)" $text] || ![regexp {timing\(\)} $text] ||
                ![regexp "\}\\s*$" $text]} {
                return "no whole Liberty cell $level with arcs"
            }
        }
        *.spef {
            if {![regexp "^\\*SPEF .*\n\\*DESIGN \"$level\"" [head_of $path 4096]] ||
                ![regexp {\*END\s*$} [tail_of $path 4096]]} {
                return "no whole SPEF of $level"
            }
        }
        *.v {
            if {![regexp "(^|\n)module $level \\(" [head_of $path 65536]] ||
                ![regexp {endmodule\s*$} [tail_of $path 4096]]} {
                return "no whole module $level"
            }
        }
        *.sdc {
            if {![regexp {(^|\n)create_clock } [head_of $path [file size $path]]]} {
                return "no clock"
            }
        }
        default {
            return "unknown kind of view"
        }
    }
    return ""
}

proc same_file {first second} {
    if {[file size $first] != [file size $second]} {
        return 0
    }
    set one [open $first rb]
    set other [open $second rb]
    set same 1
    while {$same && ![eof $one]} {
        set same [expr {[read $one 1048576] eq [read $other 1048576]}]
    }
    close $one
    close $other
    return $same
}

# ----------------------------------------------------------------------------
# Every level
# ----------------------------------------------------------------------------

foreach {level layout_dir signoff_dir views} [lrange $argv 1 end] {
    set before $misses
    set database $layout_dir/final.odb
    if {![file exists $database]} {
        miss "$level: no database $database"
        continue
    }

    # The netlist and the parasitics are the sign-off run's, so that run must
    # have read this layout
    set layout $layout_dir/final.def
    set signed $signoff_dir/layout/final.def
    if {![file exists $layout] || ![file exists $signed]} {
        miss "$level: no final.def of the layout or of its sign-off run"
    } elseif {![same_file $layout $signed]} {
        miss "$level: the sign-off run read another layout than $layout"
    }

    foreach view $views {
        set path $handoff/$level/$view
        if {![file exists $path]} {
            miss "$level $view: missing"
            continue
        }
        if {[file size $path] == 0} {
            miss "$level $view: empty"
            continue
        }
        set fault [check_format $path $level]
        if {$fault ne ""} {
            miss "$level $view: $fault"
            continue
        }
        # A view written from the database must be younger than it
        if {[file extension $view] in {.lef .lib .sdc} && [file mtime $path] < [file mtime $database]} {
            miss "$level $view: older than $database"
        }
    }
    puts [format "%-13s %3d views %s" $level [llength $views] [expr {$misses == $before ? "whole" : "with misses"}]]
}

if {$misses > 0} {
    puts "VIEWS FAIL: $misses misses in $handoff"
    exit 1
}
puts "VIEWS PASS: $handoff"
