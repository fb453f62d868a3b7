# ==============================================================================
# scan.tcl : top scan flops, chains and scan enable tree
# ==============================================================================

proc iterm_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { flow_error "[$inst getName] has no pin $pin" }
    return $iterm
}

# Every top port passes a pad, so scan signals are taken on the pad's core side.
proc port_pad {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { flow_error "scan port $port is missing" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { return [$iterm getInst] }
    }
    flow_error "scan port $port has no pad"
}

proc core_net {port} {
    set pad [port_pad $port]
    set pin [expr {[$pad findITerm p2c] ne "NULL" ? "p2c" : "c2p"}]
    set iterm [iterm_of $pad $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$pad getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

proc pad_centre_x {port} {
    set box [[port_pad $port] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# A flop belongs to the chain of the clock pad that its clock pin reaches
# in test mode, through buffers, inverters, clock gates and test muxes. A
# test mux passes its test input, A1, since test_mode selects it while the
# chains shift, and a clock gate passes CLK, since scan_en opens it.
# Flops on the falling edge of a chain's clock go at the head of that chain:
# each takes its bit on the falling edge and hands it to the rising-edge flops
# half a cycle later, so the chain needs no lock-up latch.
proc clock_source_of {inst} {
    set net [[iterm_of $inst CLK] getNet]
    set inversions 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[[$cell getMaster] isPad]} {
            foreach iterm [[[iterm_of $cell pad] getNet] getBTerms] {
                return [list [$iterm getName] [expr {$inversions % 2 ? "fall" : "rise"}]]
            }
            return ""
        }
        set input A
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {[string match sg13g2_mux2_* $master]} {
            set input A1
        } elseif {[string match sg13g2_*lgcp_* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
            if {[test_enable_port $cell] ni {scan_en test_mode}} {
                flow_error "scan: clock gate [$cell getName] is not held open by scan_en or test_mode"
            }
            set input CLK
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[iterm_of $cell $input] getNet]
    }
    return ""
}

# A clock gate stays open during shift only if its test enable comes from
# the scan_en or test_mode pad, through buffers and pairs of inverters that
# placement may have put on the way.
proc test_enable_port {gate} {
    set net [[iterm_of $gate SCE] getNet]
    set inversions 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[[$cell getMaster] isPad]} {
            if {$inversions % 2} { return "" }
            foreach bterm [[[iterm_of $cell pad] getNet] getBTerms] { return [$bterm getName] }
            return ""
        }
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[iterm_of $cell A] getNet]
    }
    return ""
}

proc chain_of_flop {inst} {
    lassign [clock_source_of $inst] port edge
    foreach {chain clock} $::scan_chains {
        if {$port eq $clock && ($edge eq "rise" || $clock in $::scan_falling_clocks)} { return $chain }
    }
    return ""
}

proc flop_edge {inst} {
    return [lindex [clock_source_of $inst] 1]
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# The kit's scan flops have the pins of the plain flops plus SCD and SCE, so
# each flop is rebuilt under its own name on the scan master.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [core_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $::scan_swap $plain]} { continue }
        if {[chain_of_flop $inst] eq ""} { flow_error "scan: [$inst getName] has no chain clock" }
        set master [$db findMaster [dict get $::scan_swap $plain]]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        foreach {pin net} $connections {
            [iterm_of $scan $pin] connect $net
        }
        [iterm_of $scan SCE] connect $scan_enable
        incr swapped
    }
    puts "Scan: $swapped flops swapped to scan flops"
    record_figure scan_flops $swapped
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# A chain leaves its scan_in pad westward along the lower half of its flops,
# comes back eastward along the upper half to the far end, and returns along
# the lower half to the scan_out pad beside the scan_in pad. Within each
# column the order runs up and down in turn.
proc column_order {entries descending} {
    set band [expr {round($::scan_column_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach entry $entries {
        lassign $entry x y inst
        set column [expr {$x / $band}]
        set column_key [expr {$descending ? -$column : $column}]
        lappend keyed [list $column_key [expr {$column % 2 ? -$y : $y}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc chain_order {flops start_x} {
    set entries {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend entries [list $x $y $inst]
    }
    set heights [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set middle [lindex $heights [expr {[llength $heights] / 2}]]
    set west {}
    set upper {}
    set east {}
    foreach entry $entries {
        lassign $entry x y
        if {$y >= $middle} {
            lappend upper $entry
        } elseif {$x < $start_x} {
            lappend west $entry
        } else {
            lappend east $entry
        }
    }
    return [concat [column_order $west 1] [column_order $upper 0] [column_order $east 1]]
}

# A chain may not end on a synchronizer's first stage.
proc move_allowed_last {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index] getName]
        set allowed 1
        foreach pattern $::scan_never_last {
            if {[string match $pattern $name]} { set allowed 0 }
        }
        if {$allowed} { break }
    }
    if {$index < 0} { flow_error "scan: every flop of a chain is a first synchronizer stage" }
    return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# The RTL ties every scan output pad low, and that tie goes once the pad is
# driven by its chain.
proc take_scan_output {port} {
    set pad [port_pad $port]
    set iterm [iterm_of $pad c2p]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        $iterm disconnect
        set drivers [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? [$load getInst] : [continue]}}]
        if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers { odb::dbInst_destroy $driver }
            odb::dbNet_destroy $net
        }
    }
    set net [odb::dbNet_create [ord::get_db_block] "scan_out_chain_[string map {[ _ ] {}} $port]"]
    $iterm connect $net
    return $net
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $::scan_port_buffer]
    set scan_masters [dict values $::scan_swap]
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} { continue }
        set chain [chain_of_flop $inst]
        if {$chain eq ""} { flow_error "scan flop [$inst getName] has no chain clock" }
        dict lappend domains $chain $inst
    }

    # Chains of the top's own flops
    foreach {chain clock} $::scan_chains {
        if {![dict exists $domains $chain]} { flow_error "scan: no flop is clocked by $clock" }
        set rising {}
        set falling {}
        foreach inst [dict get $domains $chain] {
            if {[flop_edge $inst] eq "fall"} { lappend falling $inst } else { lappend rising $inst }
        }
        set order [chain_order $rising [pad_centre_x scan_in\[$chain\]]]
        set order [move_allowed_last $order]
        if {[llength $falling] > 0} {
            set order [concat [chain_order $falling [pad_centre_x scan_in\[$chain\]]] $order]
            puts "Scan: chain $chain starts with [llength $falling] falling-edge flops"
            record_figure scan_chain_${chain}_falling [llength $falling]
        }

        set previous [core_net scan_in\[$chain\]]
        foreach inst $order {
            [iterm_of $inst SCD] connect $previous
            set output [iterm_of $inst Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
                $output connect $previous
            }
        }

        # The last flop drives the pad through a buffer of its own, so the
        # long wire to the pad stays off its functional net.
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
        [iterm_of $buffer A] connect $previous
        [iterm_of $buffer X] connect [take_scan_output scan_out\[$chain\]]
        lassign [[lindex $order end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "Scan: chain $chain of [llength $order] flops on $clock"
        record_figure scan_chain_${chain}_length [llength $order]
    }

    # Chains through the slices
    foreach slice [block_instances] {
        if {![regexp {^u_slice_(\d+)$} [$slice getName] -> chain]} { continue }
        set slice_in [[iterm_of $slice scan_in] getNet]
        if {$slice_in ne [core_net scan_in\[$chain\]]} {
            flow_error "scan_in\[$chain\] does not reach [$slice getName]"
        }
        set output [iterm_of $slice scan_out]
        set net [$output getNet]
        if {$net ne "NULL"} {
            $output disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
        $output connect [take_scan_output scan_out\[$chain\]]
        puts "Scan: chain $chain through [$slice getName]"
    }
    global_connect
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# Both modes hold scan_en constant, so timing repair leaves its net alone
# beyond the fanout limit. The buffers that placement put on it go, and the
# loads are taken in groups of at most scan_enable_fanout, each group under a
# buffer at its centre, level by level up to one root buffer beside the pad.
proc scan_enable_loads {root} {
    set loads {}
    set pending [list $root 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend pending [[iterm_of $inst X] getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [[iterm_of $inst Y] getNet] [expr {!$inverted}]
            } elseif {$inverted} {
                flow_error "scan_en reaches [$inst getName] inverted"
            } else {
                lappend loads $iterm
                continue
            }
            odb::dbInst_destroy $inst
        }
        if {$net ne $root} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $root
            }
            odb::dbNet_destroy $net
        }
    }
    return $loads
}

proc nearest_row_place {iterm} {
    lassign [pin_location $iterm] x y
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax]} { continue }
        if {$best eq "" || abs([$box yMin] - $y) < abs([lindex $best 1] - $y)} {
            set best [list $x [$box yMin]]
        }
    }
    if {$best eq ""} { flow_error "no row lies above or below [[$iterm getInst] getName]" }
    return $best
}

proc build_scan_enable_tree {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::scan_enable_buffer]
    set root [core_net scan_en]
    set loads [scan_enable_loads $root]
    set width $::scan_column_width
    set count 0
    set level 0
    while {[llength $loads] > $::scan_enable_fanout} {
        set band [expr {round($width * $units)}]
        set keyed {}
        foreach iterm $loads {
            lassign [pin_location $iterm] x y
            set column [expr {$x / $band}]
            lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $iterm $x $y]
        }
        set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
        set next {}
        for {set first 0} {$first < [llength $keyed]} {incr first $::scan_enable_fanout} {
            set group [lrange $keyed $first [expr {$first + $::scan_enable_fanout - 1}]]
            set name scan_enable_${level}_[incr count]
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            set branch [odb::dbNet_create $block $name]
            [iterm_of $buffer X] connect $branch
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $branch
                incr sum_x [lindex $entry 3]
                incr sum_y [lindex $entry 4]
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend next [iterm_of $buffer A]
        }
        set loads $next
        set width [expr {$width * 4}]
        incr level
    }

    # The pad's core output is too weak for the top level's wire, which spans
    # most of the logic band, so one strong buffer in the nearest row above
    # the pad takes that wire and leaves the pad a short net.
    lassign [nearest_row_place [iterm_of [port_pad scan_en] p2c]] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_enable_root_buffer] scan_enable_root_buffer]
    set branch [odb::dbNet_create $block scan_enable_root]
    [iterm_of $buffer X] connect $branch
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [iterm_of $buffer A] connect $root
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    global_connect
    puts [format "Scan: scan_en root buffer at (%.2f, %.2f)" [expr {double($x) / $units}] [expr {double($y) / $units}]]
    puts "Scan: $count buffers in the scan_en tree"
    record_figure scan_enable_buffers_added $count
}
