# ============================================================================
# port_spread.tcl : the clock arrival of each port register of one level
# ============================================================================
#
# It reads the same inputs as insertion_delay.tcl (LEVEL, CORNER, SDC,
# CLOCK_DEF, SPEF, EXTRA_LEFS, EXTRA_LIBS, REPORT) and first writes that
# script's table into REPORT. It then adds every port register of
# PORT_CLOCK, latest first: arrival (mean of early and late), how far it
# lies from the mean of all of the clock's flip-flops, its place, and the
# buffer or clock gate that drives its clock pin with that cell's place and
# fanout. PORT_ROWS rows are written (all with 0). Then come the clock path
# of the latest register and, where a clock gate lies on it, where the
# registers behind that gate are placed.
#
# With PORT_SPREAD_LIMIT it is also a check: every port register of every
# clock port must lie within that many ps of the mean arrival of the
# clock's flip-flops (design specification, section 6.3), early or late.
# It fails on a clock port with no flip-flop or no port register, on a
# register whose clock pin has no driver or no arrival, and on a register
# outside the limit.

source [file dirname [info script]]/insertion_delay.tcl

set port_clock [expr {[info exists ::env(PORT_CLOCK)] ? $::env(PORT_CLOCK) : "clk"}]
set row_limit  [expr {[info exists ::env(PORT_ROWS)] ? $::env(PORT_ROWS) : 0}]

proc um {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

if {![dict exists $sinks "all flops, $port_clock"]} {
    puts stderr "port_spread: no flip-flop on clock port $port_clock"
    exit 1
}
set flop_arrivals [dict get $sinks "all flops, $port_clock"]
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / double([llength $flop_arrivals])}]

set rows {}
foreach {name side} [port_registers] {
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    if {[clock_port_of $iterm] ne $port_clock} {
        continue
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq ""} {
        puts stderr "port_spread: $name/CLK has no driver"
        exit 1
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    set arrival [latency_of "$name/CLK"]
    lappend rows [list $arrival [expr {$arrival - $flop_mean}] $side [um $x] [um $y] \
        [$driver getName] [[$driver getMaster] getName] [um $dx] [um $dy] \
        [expr {[llength [[$iterm getNet] getITerms]] - 1}] $name]
}
if {[llength $rows] == 0} {
    puts stderr "port_spread: no port register on $port_clock"
    exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
if {$row_limit > 0} {
    set rows [lrange $rows 0 [expr {$row_limit - 1}]]
}

set report [open $::env(REPORT) a]
puts $report ""
puts $report [format "# port registers on %s at %s, latest first; mean of all its flip-flops %.1f ps" \
    $port_clock $tag $flop_mean]
puts $report [format "%8s %7s %-6s %8s %8s  %-28s %-20s %8s %8s %6s  %s" \
    arrival "- mean" side x_um y_um "clock driver" cell x_um y_um fanout register]
foreach row $rows {
    lassign $row arrival offset side x y driver cell dx dy fanout name
    puts $report [format "%8.1f %+7.1f %-6s %8.2f %8.2f  %-28s %-20s %8.2f %8.2f %6d  %s" \
        $arrival $offset $side $x $y $driver $cell $dx $dy $fanout $name]
}

# The clock path of the latest one, from its clock pin back to the port:
# each buffer or gate with its place and the arrival at its output
set latest [lindex $rows 0 end]
puts $report ""
puts $report "# clock path of $latest, port first"
set chain {}
set iterm [[$block findInst $latest] findITerm CLK]
while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq ""} {
        break
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set pin_name "[$inst getName]/[[$driver getMTerm] getName]"
    lappend chain [format "%8.1f  %8.2f %8.2f  %-20s %s" [latency_of $pin_name] [um $x] [um $y] \
        [[$inst getMaster] getName] [$inst getName]]
    set next ""
    foreach pin {A CLK} {
        set candidate [$inst findITerm $pin]
        if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
            set next $candidate
            break
        }
    }
    if {$next eq ""} {
        break
    }
    set iterm $next
}
puts $report [format "%8s  %8s %8s  %-20s %s" arrival x_um y_um cell instance]
foreach line [lreverse $chain] {
    puts $report $line
}

# The clock gate nearest to the latest register on that path, and where
# the registers behind it (through buffers and inverters) lie
set gate ""
foreach line $chain {
    set cell [lindex $line 3]
    if {[string match ICG* $cell]} {
        set gate [lindex $line 4]
        break
    }
}
if {$gate ne ""} {
    set frontier [list [[[$block findInst $gate] findITerm GCLK] getNet]]
    set xs {}
    while {[llength $frontier]} {
        set further {}
        foreach net $frontier {
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {![$other isInputSignal]} {
                    continue
                }
                if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                    lappend xs [um [lindex [$inst getLocation] 0]]
                } elseif {[is_buffer $inst]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $further
    }
    set bins {}
    foreach x $xs {
        dict incr bins [expr {int($x / 25) * 25}]
    }
    puts $report ""
    puts $report "# registers behind $gate: [llength $xs], by x in 25 um bins (bin start: count)"
    foreach bin [lsort -integer [dict keys $bins]] {
        puts $report [format "%6d um: %d" $bin [dict get $bins $bin]]
    }
}
# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

if {[info exists ::env(PORT_SPREAD_LIMIT)] && $::env(PORT_SPREAD_LIMIT) ne ""} {
    set limit $::env(PORT_SPREAD_LIMIT)
    set by_clock {}
    set misses {}
    foreach {name side} [port_registers] {
        set iterm [[$block findInst $name] findITerm CLK]
        set clock [clock_port_of $iterm]
        if {![dict exists $sinks "all flops, $clock"]} {
            lappend misses [format "%-60s no flip-flop on its clock port %s" $name $clock]
            continue
        }
        set pin [get_pins "$name/CLK"]
        if {[get_property $pin arrival_max_rise] eq "" || [get_property $pin arrival_min_rise] eq ""} {
            lappend misses [format "%-60s no clock arrival" $name]
            continue
        }
        set values [dict get $sinks "all flops, $clock"]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        set offset [expr {[latency_of "$name/CLK"] - $mean}]
        dict lappend by_clock $clock $offset
        if {abs($offset) > $limit} {
            lappend misses [format "%-60s %+7.1f ps from the mean of %s" $name $offset $clock]
        }
    }
    puts $report ""
    puts $report [format "# port registers about their clock's mean arrival at %s, limit %s ps" $tag $limit]
    puts $report [format "%-8s %6s %9s %9s" clock count earliest latest]
    if {[dict size $by_clock] == 0} {
        lappend misses "no port register with a clock arrival"
    }
    foreach clock [lsort [dict keys $by_clock]] {
        set offsets [lsort -real [dict get $by_clock $clock]]
        puts $report [format "%-8s %6d %+9.1f %+9.1f" $clock [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
    }
    foreach miss $misses {
        puts $report "MISS $miss"
    }
    if {[llength $misses] > 0} {
        puts $report "PORT SPREAD FAIL: [llength $misses] misses ($level, $tag)"
    } else {
        puts $report "PORT SPREAD PASS ($level, $tag)"
    }
}
close $report
puts "port spread report: $::env(REPORT)"
if {[info exists misses] && [llength $misses] > 0} {
    exit 1
}
