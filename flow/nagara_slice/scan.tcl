# ==============================================================================
# scan.tcl : scan flop swap and chain stitching
# ==============================================================================

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { flow_error "scan port $name is missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc iterm_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { flow_error "[$inst getName] has no pin $pin" }
    return $iterm
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# The kit's scan flops have the pins of the plain flops plus SCD and SCE, so
# each flop is rebuilt under its own name on the scan master.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $::scan_swap $plain]} { continue }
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
# One chain from scan_in to scan_out, in bands of rows: up the west half and
# down the east half, alternating direction in each band, so both ends lie at
# the south ports.
proc scan_order {flops} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set middle [expr {[[$block getDieArea] xMax] / 2}]
    set band [expr {int($::scan_band_height * $units)}]
    set west {}
    set east {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        if {$x < $middle} {
            lappend west [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        } else {
            lappend east [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $inst]
        }
    }
    set order {}
    foreach half [list $west $east] {
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

proc stitch_scan_chain {} {
    set block [ord::get_db_block]
    set scan_masters [dict values $::scan_swap]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} { lappend flops $inst }
    }
    if {[llength $flops] == 0} { flow_error "scan: no scan flops to stitch" }
    set order [scan_order $flops]

    # A chain may not end on a synchronizer's first stage.
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index] getName]
        set allowed 1
        foreach pattern $::scan_never_last {
            if {[string match $pattern $name]} { set allowed 0 }
        }
        if {$allowed} { break }
    }
    if {$index < 0} { flow_error "scan: every flop is a first synchronizer stage" }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # The RTL ties scan_out low, and that driver goes.
    set scan_output [port_net scan_out]
    foreach iterm [$scan_output getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_dead_logic $driver
        }
    }

    # The chain's ends get port buffers of their own, as every other port has.
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
    set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer]
    set previous [odb::dbNet_create $block scan_in_buffered]
    [iterm_of $input_buffer A] connect [port_net scan_in]
    [iterm_of $input_buffer X] connect $previous
    lassign [[lindex $order 0] getLocation] x y
    $input_buffer setLocation $x $y
    $input_buffer setPlacementStatus PLACED

    foreach inst $order {
        [iterm_of $inst SCD] connect $previous
        set output [iterm_of $inst Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
            $output connect $previous
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer]
    [iterm_of $buffer A] connect $previous
    [iterm_of $buffer X] connect $scan_output
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    global_connect
    puts "Scan: one chain of [llength $order] flops, scan_in to scan_out"
    record_figure scan_chain_length [llength $order]
}

proc remove_dead_logic {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return }
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set iterms [$net getITerms]
        if {[llength [$net getBTerms]] == 0 && [llength $iterms] == 1} {
            remove_dead_logic [[lindex $iterms 0] getInst]
        }
    }
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# The functional constraints hold scan_en at 0, so timing repair may leave its
# nets alone. Every net of the scan_en tree that still drives more than eight
# pins is split here: groups of nearby loads, level by level, each under a
# buffer at the group's centre.
proc split_wide_net {net} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::scan_enable_buffer]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set band [expr {round($::scan_band_height * $units)}]
    set buffers 0
    while {[llength $loads] > $::scan_enable_fanout} {
        set ordered {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            set row [expr {$y / $band}]
            lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $iterm $x $y]
        }
        set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
        set next {}
        for {set first 0} {$first < [llength $ordered]} {incr first $::scan_enable_fanout} {
            set group [lrange $ordered $first [expr {$first + $::scan_enable_fanout - 1}]]
            set name [$net getName]_split[incr ::scan_enable_splits]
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
            incr buffers
        }
        set loads $next
    }
    foreach iterm $loads {
        if {[$iterm getNet] ne $net} { $iterm connect $net }
    }
    return $buffers
}

proc build_scan_enable_tree {} {
    set ::scan_enable_splits 0
    set added 0
    set pending [list [port_net scan_en]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        incr added [split_wide_net $net]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
                lappend pending [[iterm_of [$iterm getInst] X] getNet]
            } elseif {[$iterm isInputSignal] && [string match sg13g2_inv_* [$master getName]]} {
                lappend pending [[iterm_of [$iterm getInst] Y] getNet]
            }
        }
    }
    global_connect
    puts "Scan: $added buffers added to the scan_en tree"
    record_figure scan_enable_buffers_added $added
}
