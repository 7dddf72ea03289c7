# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================

# One cluster, in placement order. The plan derives the mix from the
# changes that a metal-only ECO of this design can expect. Five four-input
# gates of each kind reduce 16 signals to one within a cluster, in either
# sense, because every flop of the kit has only an inverted output.
set spare_mix {
    INVx2_ASAP7_75t_R   inv    2
    BUFx2_ASAP7_75t_R   buf    2
    NAND2x1_ASAP7_75t_R nand2  2
    NOR2x1_ASAP7_75t_R  nor2   2
    AND4x1_ASAP7_75t_R  and4   5
    OR4x1_ASAP7_75t_R   or4    5
    AOI22x1_ASAP7_75t_R aoi22  1
    OAI22x1_ASAP7_75t_R oai22  1
    OA21x2_ASAP7_75t_R  oa21   1
    AO22x1_ASAP7_75t_R  ao22   1
    XOR2x1_ASAP7_75t_R  xor2   1
    SDFHx1_ASAP7_75t_R  flop   1
}
set spare_tie TIELOx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Free rows
# ----------------------------------------------------------------------------

# Intervals of each row that fixed cells, macros, partitions and hard
# blockages leave free, as a dict of row index to {x0 x1 ...}
proc spare_row_spans {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
            continue
        }
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Rows cut around a macro share an index, the row's distance from the
    # core's foot in row heights
    set core_y [[$block getCoreArea] yMin]
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set index [expr {([$box yMin] - $core_y) / ([$box yMax] - [$box yMin])}]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set cuts {}
        foreach cut $boxes {
            lassign $cut cx0 cy0 cx1 cy1
            if {$cy0 < $y1 && $cy1 > $y0 && $cx1 > [$box xMin] && $cx0 < [$box xMax]} {
                lappend cuts [list $cx0 $cx1]
            }
        }
        set free {}
        set x [$box xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cx0 cx1
            if {$cx0 > $x} {
                lappend free $x $cx0
            }
            set x [expr {max($x, $cx1)}]
        }
        if {$x < [$box xMax]} {
            lappend free $x [$box xMax]
        }
        if {[dict exists $spans $index]} {
            set free [concat [lindex [dict get $spans $index] 1] $free]
        }
        dict set spans $index [list $row [lsort -integer -stride 2 -index 0 $free]]
    }
    return $spans
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# Centre of an instance
proc spare_inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free intervals common to two rows
proc spare_common_spans {first second} {
    set common {}
    foreach {a0 a1} $first {
        foreach {b0 b1} $second {
            set x0 [expr {max($a0, $b0)}]
            set x1 [expr {min($a1, $b1)}]
            if {$x1 > $x0} {
                lappend common $x0 $x1
            }
        }
    }
    return $common
}

# Cluster sites spread over the free rows by logic density. Candidates
# stand on a fine lattice, each on the free window of two rows nearest to
# its point. The pitch returned is the mean distance from a site to its
# nearest neighbour.
proc spare_centres {spans count width} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set free_length 0
    dict for {index entry} $spans {
        foreach {x0 x1} [lindex $entry 1] {
            incr free_length [expr {$x1 - $x0}]
        }
    }
    set row_height [[[lindex [dict get $spans [lindex [dict keys $spans] 0]] 0] getSite] getHeight]
    set free_area [expr {double($free_length) * $row_height}]

    # Candidates every ten rows and every 3 um
    set step [expr {3.0 * $dbu}]
    set candidates {}
    foreach index [lsort -integer [dict keys $spans]] {
        if {$index % 10 || ![dict exists $spans [expr {$index + 1}]]} {
            continue
        }
        set common [spare_common_spans [lindex [dict get $spans $index] 1] \
            [lindex [dict get $spans [expr {$index + 1}]] 1]]
        set y [expr {[$core yMin] + ($index + 1) * $row_height}]
        for {set x [expr {[$core xMin] + $step / 2.0}]} {$x < [$core xMax]} {set x [expr {$x + $step}]} {
            set site ""
            foreach {x0 x1} $common {
                if {$x1 - $x0 < $width} {
                    continue
                }
                set left [expr {round(min(max($x - $width / 2.0, $x0), $x1 - $width))}]
                set offset [expr {abs($left + $width / 2.0 - $x)}]
                if {$offset <= $step / 2.0 && ($site eq "" || $offset < [lindex $site 3])} {
                    set site [list $left $index [list [expr {$left + $width / 2.0}] $y] $offset]
                }
            }
            if {$site ne ""} {
                lappend candidates [lrange $site 0 2]
            }
        }
    }
    if {[llength $candidates] < $count} {
        utl::error FLW 60 "[llength $candidates] sites for $count spare clusters"
    }

    # Logic area of the placed cells in 5 um bins
    set bin [expr {5.0 * $dbu}]
    array set logic {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst isFixed] || [$master isBlock] || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [spare_inst_centre $inst] x y
        set key "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        set logic($key) [expr {[info exists logic($key)] ? $logic($key) + $area : $area}]
    }

    # Logic density around each candidate, over 25 um squares
    set weights {}
    foreach candidate $candidates {
        lassign [lindex $candidate 2] x y
        set column [expr {int($x / $bin)}]
        set row [expr {int($y / $bin)}]
        set area 0.0
        for {set dx -2} {$dx <= 2} {incr dx} {
            for {set dy -2} {$dy <= 2} {incr dy} {
                set key "[expr {$column + $dx}],[expr {$row + $dy}]"
                if {[info exists logic($key)]} {
                    set area [expr {$area + $logic($key)}]
                }
            }
        }
        lappend weights [expr {sqrt($area)}]
    }

    # Farthest-point picking in a space stretched by the root of the logic
    # density, so that each cluster serves about the same logic area. The
    # first site is the densest.
    set distances [lrepeat [llength $candidates] 1.0]
    set chosen {}
    for {set pick 0} {$pick < $count} {incr pick} {
        set best 0
        set best_score -1.0
        for {set i 0} {$i < [llength $candidates]} {incr i} {
            set score [expr {[lindex $distances $i] * [lindex $weights $i]}]
            if {$score > $best_score} {
                set best $i
                set best_score $score
            }
        }
        if {$best_score <= 0.0} {
            utl::error FLW 62 "no logic near the free sites for spare cluster $pick"
        }
        if {$pick == 0} {
            set distances [lrepeat [llength $candidates] Inf]
        }
        lassign [lindex $candidates $best 2] bx by
        lappend chosen [lindex $candidates $best]
        for {set i 0} {$i < [llength $candidates]} {incr i} {
            lassign [lindex $candidates $i 2] x y
            set distance [expr {hypot($x - $bx, $y - $by)}]
            if {$distance < [lindex $distances $i]} {
                lset distances $i $distance
            }
        }
    }
    # Mean distance from each site to its nearest neighbour
    set spacing 0.0
    foreach site $chosen {
        lassign [lindex $site 2] x y
        set nearest Inf
        foreach other $chosen {
            lassign [lindex $other 2] ox oy
            if {$other ne $site} {
                set nearest [expr {min($nearest, hypot($x - $ox, $y - $oy))}]
            }
        }
        set spacing [expr {$spacing + ($nearest eq "Inf" ? 0.0 : $nearest)}]
    }
    set sites {}
    foreach site $chosen {
        lappend sites [lrange $site 0 1]
    }
    return [list [expr {$spacing / $count}] [lsort -integer -index 1 [lsort -integer -index 0 $sites]]]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Places the spare clusters after global placement. The cells are fixed on
# legal sites, so that the placer moves the logic around them, and every
# gate is kept from repair. The flop is left free of dont_touch, because
# the tree builder stops on one, and joins a scan chain like any other.
proc place_spares {count clock_port} {
    global spare_mix spare_tie
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spans [spare_row_spans]

    # Each row of a cluster takes every other cell, with room for the
    # placement grid to round up each cell's start
    set row_widths {0 0}
    set side 0
    foreach {master_name kind number} [concat $spare_mix [list $spare_tie tie 1]] {
        for {set k 0} {$k < $number} {incr k} {
            lset row_widths $side [expr {[lindex $row_widths $side] + [[$db findMaster $master_name] getWidth]}]
            set side [expr {1 - $side}]
        }
    }
    set width [expr {max([lindex $row_widths 0], [lindex $row_widths 1]) + round(0.5 * $dbu)}]
    lassign [spare_centres $spans $count $width] pitch centres

    set clock_net [[$block findBTerm $clock_port] getNet]
    set enable_net [port_net scan_en]

    set cluster 0
    set cells 0
    set area 0.0
    foreach centre $centres {
        lassign $centre x index
        set tag [format %02d $cluster]

        # Cells alternate between the two rows, each row filled rightward
        # from the site's left edge
        set masters {}
        foreach {master_name kind number} $spare_mix {
            for {set k 0} {$k < $number} {incr k} {
                lappend masters [list $master_name "spare_${tag}_${kind}_$k"]
            }
        }
        lappend masters [list $spare_tie "spare_${tag}_tie"]
        set next_x [dict create $index $x [expr {$index + 1}] $x]
        set row_side $index

        set tie_net [odb::dbNet_create $block "spare_${tag}_tie_net"]
        foreach entry $masters {
            lassign $entry master_name inst_name
            set master [$db findMaster $master_name]
            set row [lindex [dict get $spans $row_side] 0]
            set site_width [[$row getSite] getWidth]
            set origin_x [lindex [$row getOrigin] 0]
            set cell_x [dict get $next_x $row_side]
            set cell_x [expr {$origin_x + (($cell_x - $origin_x + $site_width - 1) / $site_width) * $site_width}]
            set inst [odb::dbInst_create $block $master $inst_name]
            $inst setOrient [$row getOrient]
            $inst setLocation $cell_x [lindex [$row getOrigin] 1]
            $inst setPlacementStatus FIRM
            dict set next_x $row_side [expr {$cell_x + [$master getWidth]}]
            set row_side [expr {$row_side == $index ? $index + 1 : $index}]

            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [$mterm getName]
                if {[$iterm isOutputSignal]} {
                    if {$master_name eq $spare_tie} {
                        $iterm connect $tie_net
                    }
                } elseif {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$pin eq "SE"} {
                    $iterm connect $enable_net
                } elseif {$pin ne "SI"} {
                    $iterm connect $tie_net
                }
            }
            if {![string match SDFH* $master_name]} {
                $inst setDoNotTouch 1
            }
            incr cells
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
        $tie_net setDoNotTouch 1
        incr cluster
    }
    global_connect
    utl::info FLW 61 [format "spares: %d clusters at a pitch of %.1f um, %d cells, %.1f um2" \
        $cluster [expr {$pitch / $dbu}] $cells $area]
}
