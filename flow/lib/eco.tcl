# ==============================================================================
# eco.tcl : metal-only changes on spare cells of a routed level
# ==============================================================================

# ------------------------------------------------------------------------------
# Spare kinds
# ------------------------------------------------------------------------------
# A kind that can be spliced into a net is a chain of slots of one group,
# each given as slot, input pin and output pin.
set eco_splice_kinds {
    buf      {{buf A X}}
    delay    {{delay A X}}
    inv_pair {{inv_0 A Y} {inv_1 A Y}}
}
set eco_antenna_rounds 3

set eco_changes       {}
set eco_touched_nets  {}
set eco_rerouted_nets {}
set eco_used_spares   {}
set eco_new_nets      {}
set eco_routed        0
set eco_line          0
set eco_touch_lines   {}

proc eco_log {text} {
    lappend ::eco_changes $text
    puts "ECO: $text"
}

proc eco_error {line text} {
    flow_error "[file tail $::env(CHANGE_FILE)] line $line: $text"
}

# ------------------------------------------------------------------------------
# Signal layers
# ------------------------------------------------------------------------------
# A change of function may be held to the lower metal layers (ECO_SIGNAL_LAYERS,
# such as Metal1-Metal3), so that the masks above them stay as released. An
# empty range is the level's own.
#
# The router's own command that holds a net to a layer range, where it has
# one, comes from a hook file (ROUTER_HOOKS). Without it the guides alone
# lead the detailed routing, and the layer check after routing stops a
# change that leaves them.
if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} { source $::env(ROUTER_HOOKS) }
set eco_layers_given 0

proc eco_signal_layers {} {
    set tech [ord::get_db_tech]
    set range [string trim [expr {[info exists ::env(ECO_SIGNAL_LAYERS)] ? $::env(ECO_SIGNAL_LAYERS) : ""}]]
    if {$range eq ""} {
        set range $::min_routing_layer-$::max_routing_layer
        set source "the level's own"
    } else {
        set source "the change's range"
        set ::eco_layers_given 1
    }
    if {![regexp {^(\w+)-(\w+)$} $range - bottom top]} { flow_error "ECO_SIGNAL_LAYERS $range is no range LOW-HIGH" }
    set levels {}
    foreach name [list $bottom $top $::min_routing_layer $::max_routing_layer] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} { flow_error "signal layers $range: $name is no routing layer" }
        lappend levels [$layer getRoutingLevel]
    }
    lassign $levels low high level_low level_high
    if {$low > $high || $low < $level_low || $high > $level_high} {
        flow_error "signal layers $range lie outside $::min_routing_layer-$::max_routing_layer or run downwards"
    }
    set ::eco_layer_range $range
    set ::eco_layer_levels [list $low $high]
    eco_log "signal layers $range ($source)"
}

proc eco_hold_layers {} {
    if {!$::eco_layers_given} { return }
    set names [lmap net $::eco_touched_nets {$net getName}]
    if {[llength [info commands router_hold_net_layers]] == 0} {
        eco_log "no router hook holds nets to $::eco_layer_range: the guides alone lead the detailed routing"
        return
    }
    router_hold_net_layers $names $::eco_layer_range
    eco_log "[llength $names] touched nets held to $::eco_layer_range"
}

proc eco_release_layers {} {
    if {!$::eco_layers_given || [llength [info commands router_release_net_layers]] == 0} { return }
    router_release_net_layers [lmap net $::eco_touched_nets {$net getName}]
}

proc eco_in_range {layer} {
    lassign $::eco_layer_levels low high
    set level [$layer getRoutingLevel]
    return [expr {$level >= $low && $level <= $high}]
}

# Wire and via shapes of a net that reach a layer outside the range, each as
# that layer, the via's name for a via, and its box. A via whose upper metal
# lies above the range changes the cut mask under it too.
proc eco_outside_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set outside {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set name [$via getName]
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
            set name ""
            set layers [list [$shape getTechLayer]]
        }
        foreach layer $layers {
            if {[eco_in_range $layer]} { continue }
            lappend outside [list [$layer getName] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort -unique $outside]
}

proc eco_outside_snapshot {} {
    set outside [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} { continue }
        set shapes [eco_outside_shapes $net]
        if {[llength $shapes] > 0} { dict set outside [$net getName] $shapes }
    }
    return $outside
}

# Layers named in a list of outside shapes, with the side of the range
proc eco_outside_layers {shapes} {
    set tech [ord::get_db_tech]
    lassign $::eco_layer_levels low high
    set names [eco_routing_layers_in_order [lsort -unique [lmap shape $shapes {lindex $shape 0}]]]
    set sides [lsort -unique [lmap name $names {expr {[[$tech findLayer $name] getRoutingLevel] > $high ? "above" : "below"}}]]
    set side [expr {[llength $sides] == 1 ? $sides : "outside"}]
    return "[join $names {, }], $side the change's layer range $::eco_layer_range"
}

# ------------------------------------------------------------------------------
# Names and places
# ------------------------------------------------------------------------------
# The change file names nets and cells as the netlist prints them. The
# database keeps bus brackets escaped, so both forms are tried.
proc eco_escaped {name} {
    return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc eco_find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [eco_escaped $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    return ""
}

proc eco_find_iterm {line path} {
    set split [string last / $path]
    if {$split < 0} { eco_error $line "$path is no INSTANCE/PIN" }
    set inst_name [string range $path 0 [expr {$split - 1}]]
    set pin [string range $path [expr {$split + 1}] end]
    set block [ord::get_db_block]
    foreach candidate [list $inst_name [eco_escaped $inst_name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { break }
    }
    if {$inst eq "NULL"} { eco_error $line "no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { eco_error $line "[$inst getName] has no pin $pin" }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { eco_error $line "$path is a supply pin" }
    return $iterm
}

proc eco_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places of a net's cell pins and ports, in database units
proc eco_net_places {net} {
    set places {}
    foreach iterm [$net getITerms] { lappend places [eco_centre [[$iterm getInst] getBBox]] }
    foreach bterm [$net getBTerms] { lappend places [eco_centre [$bterm getBBox]] }
    return $places
}

proc eco_distance {from places mode} {
    lassign $from x y
    set distances [lmap place $places {
        lassign $place px py
        expr {abs($px - $x) + abs($py - $y)}
    }]
    if {[llength $distances] == 0} { return 0 }
    return [tcl::mathfunc::$mode {*}$distances]
}

proc eco_microns {value} {
    return [format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
proc eco_is_spare {inst} {
    return [regexp {^spare_\d+_} [$inst getName]]
}

# A group's tie net is known by its driver, a tie cell of the group.
proc eco_is_tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [eco_is_spare $inst] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A spare is free while its inputs sit on ties and its outputs are open.
proc eco_spare_free {inst} {
    if {$inst in $::eco_used_spares} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
        if {[$iterm isInputSignal] && $net ne "NULL" && ![eco_is_tie_net $net]} { return 0 }
    }
    return 1
}

# Free chains of a kind, each as {distance {inst ...}}, nearest first. The
# distance is the farthest pin of the net from the chain's first cell.
proc eco_free_chains {kind places} {
    set block [ord::get_db_block]
    set slots [dict get $::eco_splice_kinds $kind]
    set groups {}
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_\d+)_} [$inst getName] -> group] && $group ni $groups} { lappend groups $group }
    }
    set chains {}
    foreach group $groups {
        set cells {}
        foreach slot $slots {
            set inst [$block findInst ${group}_[lindex $slot 0]]
            if {$inst eq "NULL" || ![eco_spare_free $inst]} { break }
            lappend cells $inst
        }
        if {[llength $cells] < [llength $slots]} { continue }
        lappend chains [list [eco_distance [eco_centre [[lindex $cells 0] getBBox]] $places max] $cells]
    }
    return [lsort -integer -index 0 $chains]
}

# ------------------------------------------------------------------------------
# Tie nets
# ------------------------------------------------------------------------------
# A pin that joins a tie net is counted against the tie cell's fanout limit
# at that moment, so a change that first takes a pin off a tie can reuse its
# room. The limit is the Liberty max_fanout of the tie cell's output, else
# the library's default_max_fanout, else 8.
set eco_tie_fanout_default 8
set eco_tie_limits {}

proc eco_tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc eco_liberty_fanout {cell pin} {
    set found {}
    foreach path [concat $::env(LIB_FILES_SLOW) $::env(LIB_FILES_FAST)] {
        set handle [open $path]
        set text [read $handle]
        close $handle
        set start [lindex [regexp -indices -inline "\\ycell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text] 0 0]
        if {$start eq ""} { continue }
        set end [lindex [regexp -indices -start [expr {$start + 1}] -inline {\ycell\s*\(} $text] 0 0]
        if {$end eq ""} { set end [string length $text] }
        set body [string range $text $start $end]
        set pin_body ""
        set pin_start [lindex [regexp -indices -inline "\\ypin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $body] 0 0]
        if {$pin_start ne ""} {
            set pin_end [lindex [regexp -indices -start [expr {$pin_start + 1}] -inline {\ypin\s*\(} $body] 0 0]
            set pin_body [string range $body $pin_start [expr {$pin_end eq "" ? "end" : $pin_end}]]
        }
        if {[regexp {\ymax_fanout\s*:\s*([0-9.]+)} $pin_body - value]} {
            lappend found [list $value "max_fanout of $cell/$pin in [file tail $path]"]
        } elseif {[regexp {\ydefault_max_fanout\s*:\s*([0-9.]+)} $text - value]} {
            lappend found [list $value "default_max_fanout of [file tail $path], $cell having none of its own"]
        }
    }
    if {[llength $found] == 0} {
        return [list $::eco_tie_fanout_default "no Liberty limit for $cell, the kit's 8"]
    }
    return [lindex [lsort -real -index 0 $found] 0]
}

proc eco_tie_limit {net} {
    set driver [eco_tie_driver $net]
    set cell [[[$driver getInst] getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {![dict exists $::eco_tie_limits $cell]} {
        lassign [eco_liberty_fanout $cell $pin] limit source
        set limit [expr {int($limit)}]
        dict set ::eco_tie_limits $cell $limit
        eco_log "tie fanout limit of $cell: $limit loads ($source)"
    }
    return [dict get $::eco_tie_limits $cell]
}

proc eco_check_tie_join {line iterm net} {
    if {![eco_is_tie_net $net]} { return }
    set inst [$iterm getInst]
    set loads 0
    foreach held [$net getITerms] {
        if {![$held isInputSignal]} { continue }
        incr loads
        if {[$held getInst] eq $inst} {
            eco_error $line "tie net [$net getName] holds [eco_pin_name $held] already, another pin of [$inst getName]"
        }
    }
    set limit [eco_tie_limit $net]
    if {$loads + 1 > $limit} {
        eco_error $line "tie net [$net getName] would drive [expr {$loads + 1}] loads with [eco_pin_name $iterm],\
            above the tie cell's fanout limit of $limit"
    }
}

proc eco_use_spare {inst} {
    if {$inst in $::eco_used_spares} { return }
    $inst setDoNotTouch 0
    lappend ::eco_used_spares $inst
    eco_log "[$inst getName] ([[$inst getMaster] getName]) taken into use, dont_touch lifted"
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
proc eco_touch {net} {
    if {$net eq "NULL" || $net in $::eco_touched_nets} { return }
    lappend ::eco_touched_nets $net
    dict set ::eco_touch_lines $net $::eco_line
}

proc eco_net {line name} {
    set net [eco_find_net $name]
    if {$net ne ""} { return $net }
    if {[regexp {[\s/]} $name]} { eco_error $line "$name is no net name" }
    set net [odb::dbNet_create [ord::get_db_block] [eco_escaped $name]]
    lappend ::eco_new_nets $net
    eco_log "new net [$net getName]"
    return $net
}

proc eco_new_net {base} {
    set name $base
    set index 0
    while {[eco_find_net $name] ne ""} { set name ${base}_[incr index] }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::eco_new_nets $net
    return $net
}

# The tie nets, some port nets and their buffers are dont_touch, which a
# connection made here passes by, and keeps.
proc eco_connect {iterm net} {
    set old [$iterm getNet]
    set kept {}
    eco_touch $old
    eco_touch $net
    foreach held [list $old $net [$iterm getInst]] {
        if {$held ne "NULL"} { dict set kept $held [$held isDoNotTouch]; $held setDoNotTouch 0 }
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    dict for {held value} $kept { $held setDoNotTouch $value }
    set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
    eco_log "[eco_pin_name $iterm]: $from -> [$net getName]"
}

proc eco_driver_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr count } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] in {INPUT INOUT}} { incr count } }
    return $count
}

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------
proc eco_splice {line kind net_name {spare_name ""}} {
    if {![dict exists $::eco_splice_kinds $kind]} {
        eco_error $line "no spare kind $kind (kinds: [dict keys $::eco_splice_kinds])"
    }
    set net [eco_find_net $net_name]
    if {$net eq ""} { eco_error $line "no net $net_name" }
    if {[$net getSigType] in {POWER GROUND}} { eco_error $line "$net_name is a supply net" }
    if {[eco_driver_count $net] != 1} { eco_error $line "$net_name has no single driver" }
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] == 0} { eco_error $line "$net_name has no cell loads" }
    set places [eco_net_places $net]

    set chains [eco_free_chains $kind $places]
    if {$spare_name ne ""} {
        set chains [lmap chain $chains {
            if {[[lindex $chain 1 0] getName] ne $spare_name} continue
            set chain
        }]
        if {[llength $chains] == 0} {
            eco_error $line "$spare_name is not the first cell of a free $kind spare"
        }
    }
    set reach [expr {round($::spare_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
    if {[llength $chains] == 0 || [lindex $chains 0 0] > $reach} {
        set nearest ""
        if {[llength $chains] > 0} {
            lassign [lindex $chains 0] distance cells
            set nearest ", nearest [[lindex $cells 0] getName] at [eco_microns $distance] um"
        }
        eco_error $line "base-layer change: no group within $::spare_reach um of every pin of $net_name\
            holds a free $kind spare$nearest"
    }
    lassign [lindex $chains 0] distance cells
    eco_log "splice $kind into [$net getName]: [join [lmap inst $cells {$inst getName}] { and }],\
        [eco_microns $distance] um from the farthest of its [llength $places] pins"

    # Loads move to the chain's output first, then the chain goes in.
    set slots [dict get $::eco_splice_kinds $kind]
    set last [lindex $cells end]
    set load_net [eco_new_net [$last getName]_[lindex $slots end 2]]
    foreach iterm $loads { eco_connect $iterm $load_net }
    set source $net
    foreach inst $cells slot $slots {
        eco_use_spare $inst
        lassign $slot - input_pin output_pin
        eco_connect [$inst findITerm $input_pin] $source
        if {$inst eq $last} {
            eco_connect [$inst findITerm $output_pin] $load_net
        } else {
            set source [eco_new_net [$inst getName]_$output_pin]
            eco_connect [$inst findITerm $output_pin] $source
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            eco_log "port [$bterm getName] stays on [$net getName], ahead of the spliced spares"
        }
    }
}

proc eco_connect_spare {line path net_name} {
    set iterm [eco_find_iterm $line $path]
    set inst [$iterm getInst]
    if {![eco_is_spare $inst]} { eco_error $line "[$inst getName] is no spare cell: use move" }
    set old [$iterm getNet]
    if {[$iterm isInputSignal] && $old ne "NULL" && ![eco_is_tie_net $old]} {
        eco_error $line "$path is no spare input on its tie (it is on [$old getName])"
    }
    if {[$iterm isOutputSignal] && $old ne "NULL"} { eco_error $line "$path drives [$old getName] already" }
    set net [eco_net $line $net_name]
    if {[$iterm isOutputSignal] && [eco_driver_count $net] > 0} { eco_error $line "$net_name has a driver already" }

    set places [eco_net_places $net]
    set distance [eco_distance [eco_centre [$inst getBBox]] $places min]
    if {$distance > round($::spare_reach * [[ord::get_db_block] getDbUnitsPerMicron])} {
        eco_error $line "base-layer change: [$inst getName] lies [eco_microns $distance] um from $net_name,\
            beyond the reach of $::spare_reach um"
    }
    if {[$iterm isInputSignal]} { eco_check_tie_join $line $iterm $net }
    eco_use_spare $inst
    eco_connect $iterm $net
}

proc eco_move {line path net_name} {
    set iterm [eco_find_iterm $line $path]
    if {[eco_is_spare [$iterm getInst]]} { eco_error $line "$path is a spare's pin: use connect" }
    set net [eco_net $line $net_name]
    if {[$iterm getNet] eq $net} { eco_error $line "$path is on $net_name already" }
    if {[$iterm isOutputSignal] && [eco_driver_count $net] > 0} { eco_error $line "$net_name has a driver already" }
    if {[$iterm isInputSignal]} { eco_check_tie_join $line $iterm $net }
    eco_connect $iterm $net
}

# One change a line: the verb, then its words. '#' starts a comment.
proc eco_read_changes {path} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set usage {
        splice  {2 3 "splice KIND NET \[SPARE\]"}
        connect {2 2 "connect SPARE/PIN NET"}
        move    {2 2 "move INSTANCE/PIN NET"}
    }
    set changes {}
    set number 0
    foreach text $lines {
        incr number
        set words [regexp -all -inline {\S+} [regsub {#.*$} $text {}]]
        if {[llength $words] == 0} { continue }
        set verb [lindex $words 0]
        if {![dict exists $usage $verb]} { eco_error $number "unknown change $verb" }
        lassign [dict get $usage $verb] least most form
        if {[llength $words] - 1 < $least || [llength $words] - 1 > $most} { eco_error $number "write $form" }
        lappend changes [list $number {*}$words]
    }
    return $changes
}

proc eco_apply_changes {changes} {
    foreach change $changes {
        set arguments [lassign $change number verb]
        set ::eco_line $number
        switch -- $verb {
            splice  { eco_splice $number {*}$arguments }
            connect { eco_connect_spare $number {*}$arguments }
            move    { eco_move $number {*}$arguments }
        }
    }

    # Every touched net keeps one driver, or none and no loads.
    foreach net $::eco_touched_nets {
        set drivers [eco_driver_count $net]
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$drivers > 1} { flow_error "[$net getName] has $drivers drivers after the changes" }
        if {$drivers == 0 && $pins > 0} { flow_error "[$net getName] has loads and no driver after the changes" }
    }
}

# ------------------------------------------------------------------------------
# Cells held
# ------------------------------------------------------------------------------
# Every cell, fill included, by name, master, place and orientation.
proc eco_cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc eco_check_cells {before} {
    set after [eco_cell_snapshot]
    set faults {}
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            lappend faults "$name removed"
        } elseif {[dict get $after $name] ne $cell} {
            lappend faults "$name changed from {$cell} to {[dict get $after $name]}"
        }
    }
    dict for {name cell} $after {
        if {![dict exists $before $name]} { lappend faults "$name ([lindex $cell 0]) added" }
    }
    if {[llength $faults] > 0} {
        puts [join [lrange $faults 0 19] "\n"]
        flow_error "[llength $faults] cells added, removed, moved or resized"
    }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# A net's wire is kept as its opcodes and data, so that every net whose
# wiring changed is found, those that the router moves beside the change too.
proc eco_wire_snapshot {} {
    set wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} { continue }
        set wire [$net getWire]
        set text ""
        if {$wire ne "NULL"} {
            for {set index 0} {$index < [$wire length]} {incr index} {
                append text [$wire getOpcode $index] , [$wire getData $index] " "
            }
        }
        dict set wires [$net getName] $text
    }
    return $wires
}

proc eco_start_route {} {
    eco_signal_layers
    set ::eco_start_wires [eco_wire_snapshot]
    set ::eco_start_outside [eco_outside_snapshot]
    set_routing_layers -signal $::eco_layer_range
    foreach {layer adjustment} $::layer_adjustments {
        if {![eco_in_range [[ord::get_db_tech] findLayer $layer]]} { continue }
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

# The detailed router cures no antenna on a dont_touch net (ANT-9406), so the
# touched tie nets lose the mark while they are routed. Antennas are repaired
# with jumpers alone, since a diode would be a new cell. Any cell that the
# router itself adds stops the run at the cell check, and any jumper above
# the signal layers at the layer check.
proc eco_route {} {
    eco_check_released_layers
    foreach net $::eco_touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set held {}
    foreach net $::eco_touched_nets {
        if {[$net isDoNotTouch]} { lappend held $net; $net setDoNotTouch 0 }
    }
    eco_log "[llength $::eco_touched_nets] nets touched by the change: [lsort [lmap net $::eco_touched_nets {$net getName}]]"
    eco_hold_layers
    global_route -end_incremental

    # The detailed router takes its top layer from the routing layers and
    # routes anew every net with wire above it, so the level's own range is
    # set back once the guides lie within the change's range.
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer

    set filled [expr {[eco_fill_count] > 0}]
    if {$filled} {
        set spacing [eco_fill_spacing]
        set removed [eco_remove_fill [eco_guide_windows $::eco_touched_nets]]
        eco_log "$removed fill shapes removed on the guides of the touched nets"
    }
    detailed_route -output_drc $::report_dir/eco.drc.rpt -verbose 0

    check_antennas -report_file $::report_dir/eco.antenna.rpt
    for {set round 0} {$round < $::eco_antenna_rounds && [ant::antenna_violation_count] > 0} {incr round} {
        repair_antennas -jumper_only -ratio_margin 0
        detailed_route -output_drc $::report_dir/eco.drc.rpt -verbose 0
        check_antennas -report_file $::report_dir/eco.antenna.rpt
        eco_log "antenna round [expr {$round + 1}]: [ant::antenna_violation_count] violations left"
    }
    foreach net $held { $net setDoNotTouch 1 }
    eco_release_layers
    set ::eco_routed 1

    set ::eco_rerouted_nets {}
    dict for {name text} [eco_wire_snapshot] {
        if {![dict exists $::eco_start_wires $name] || [dict get $::eco_start_wires $name] ne $text} {
            lappend ::eco_rerouted_nets $name
        }
    }
    set touched [lmap net $::eco_touched_nets {$net getName}]
    set moved [lmap name $::eco_rerouted_nets {expr {$name in $touched ? [continue] : $name}}]
    eco_log "[llength $::eco_rerouted_nets] nets with new wiring, [llength $moved] of them moved by the router: [lsort $moved]"
    eco_check_new_layers

    if {$filled} {
        set removed [eco_remove_fill [eco_wire_windows $::eco_rerouted_nets $spacing]]
        eco_log "$removed fill shapes removed beside the new wires"
        eco_redraw_fill
        foreach line [eco_fill_table] { eco_log "fill $line" }
    }
}

# Every net that the change routes again must have its released wiring
# inside the range, read from the start database before any wire is removed,
# since its old wire goes and the router may take any layer of the range.
proc eco_check_released_layers {} {
    set faults {}
    foreach net $::eco_touched_nets {
        set name [$net getName]
        if {![dict exists $::eco_start_outside $name]} { continue }
        lappend faults [list [dict get $::eco_touch_lines $net] \
            "mask change: net $name has released wiring on [eco_outside_layers [dict get $::eco_start_outside $name]]"]
    }
    foreach fault $faults { puts "ECO: line [lindex $fault 0]: [lindex $fault 1]" }
    if {[llength $faults] > 0} { eco_error {*}[lindex $faults 0] }
    eco_log "released wiring of the [llength $::eco_touched_nets] touched nets lies within $::eco_layer_range"
}

# Any net with new wiring, the touched ones, those that the router moved and
# antenna bridges alike, must keep its shapes outside the range as released.
proc eco_check_new_layers {} {
    set block [ord::get_db_block]
    set faults {}
    foreach name $::eco_rerouted_nets {
        set before [expr {[dict exists $::eco_start_outside $name] ? [dict get $::eco_start_outside $name] : {}}]
        set after [eco_outside_shapes [$block findNet $name]]
        if {$after eq $before} { continue }
        set changed [concat [lmap shape $before {expr {$shape in $after ? [continue] : $shape}}] \
                            [lmap shape $after {expr {$shape in $before ? [continue] : $shape}}]]
        lappend faults "mask change: the router changed the wiring of net $name on [eco_outside_layers $changed]"
    }
    foreach fault [lrange $faults 0 19] { puts "ECO: $fault" }
    if {[llength $faults] > 1} { flow_error "[lindex $faults 0], and [expr {[llength $faults] - 1}] more nets" }
    if {[llength $faults] > 0} { flow_error [lindex $faults 0] }
    eco_log "new wiring of the [llength $::eco_rerouted_nets] rerouted nets lies within $::eco_layer_range"
}

# ------------------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------------------
# Fill is drawn into the routed database, so a change clears room for its new
# wires and fills that room again. Fill goes on the touched nets' guides,
# grown by the guide margin, before routing, and near any new wire of a
# rerouted net after it, since the router may leave its guides or move a
# neighbour. Only the cleared windows are filled again, on their own layers.
set eco_fill_guide_margin 2.0
set eco_fill_windows      {}
set eco_fill_removed      {}
set eco_fill_drawn        {}

proc eco_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_fill_count {} {
    return [llength [[ord::get_db_block] getFills]]
}

# Spacing of fill to other metal, by layer, from the fill rules
proc eco_fill_spacing {} {
    set handle [open $::env(FILL_RULES)]
    set text [read $handle]
    close $handle
    # Tcl takes a whole expression as greedy after a greedy first quantifier,
    # so each layer's block is cut out first and searched on its own.
    set spacing {}
    set starts [lmap pair [regexp -all -indices -inline {"name"\s*:\s*"\w+"} $text] {lindex $pair 0}]
    lappend starts [string length $text]
    foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
        set block [string range $text $start [expr {$end - 1}]]
        if {[regexp {"name"\s*:\s*"(\w+)"} $block - layer] &&
            [regexp {"space_to_non_fill"\s*:\s*([0-9.]+)} $block - value]} {
            dict set spacing $layer $value
        }
    }
    if {[dict size $spacing] == 0} { flow_error "no fill spacing in $::env(FILL_RULES)" }
    return $spacing
}

proc eco_grow {layer xl yl xh yh margin} {
    return [list $layer [expr {$xl - $margin}] [expr {$yl - $margin}] [expr {$xh + $margin}] [expr {$yh + $margin}]]
}

# Windows on each touched net's guides. A net without guides clears the box
# of its pins on every routing layer.
proc eco_guide_windows {nets} {
    set margin [eco_dbu $::eco_fill_guide_margin]
    set windows {}
    foreach net $nets {
        set guides [$net getGuides]
        foreach guide $guides {
            set box [$guide getBox]
            lappend windows [eco_grow [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin]
        }
        if {[llength $guides] > 0} { continue }
        set places [eco_net_places $net]
        if {[llength $places] == 0} { continue }
        set xs [lmap place $places {lindex $place 0}]
        set ys [lmap place $places {lindex $place 1}]
        foreach layer [eco_routing_layers] {
            if {![eco_in_range [[ord::get_db_tech] findLayer $layer]]} { continue }
            lappend windows [eco_grow $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $margin]
        }
    }
    return $windows
}

proc eco_routing_layers {} {
    set tech [ord::get_db_tech]
    set first [[$tech findLayer $::min_routing_layer] getRoutingLevel]
    set last [[$tech findLayer $::max_routing_layer] getRoutingLevel]
    set layers {}
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= $first && $level <= $last} { lappend layers [$layer getName] }
    }
    return $layers
}

# Windows around every wire and via shape of the named nets, grown by the
# layer's fill spacing
proc eco_wire_windows {names spacing} {
    set block [ord::get_db_block]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set windows {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} { continue }
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {![dict exists $spacing $layer]} { continue }
                lappend windows [eco_grow $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                    [eco_dbu [dict get $spacing $layer]]]
            }
        }
    }
    return $windows
}

proc eco_windows_by_layer {windows} {
    set by_layer {}
    foreach window $windows { dict lappend by_layer [lindex $window 0] [lrange $window 1 4] }
    return $by_layer
}

# A fill shape goes if it overlaps a window of its layer. Windows outside
# the signal layers are dropped, so fill there stays as released.
proc eco_remove_fill {windows} {
    set tech [ord::get_db_tech]
    set windows [lmap window $windows {
        expr {[eco_in_range [$tech findLayer [lindex $window 0]]] ? $window : [continue]}
    }]
    set by_layer [eco_windows_by_layer $windows]
    set removed 0
    foreach fill [[ord::get_db_block] getFills] {
        set layer [[$fill getTechLayer] getName]
        if {![dict exists $by_layer $layer]} { continue }
        set rect [$fill getRect]
        set xl [$rect xMin]; set yl [$rect yMin]; set xh [$rect xMax]; set yh [$rect yMax]
        foreach box [dict get $by_layer $layer] {
            lassign $box bxl byl bxh byh
            if {$xl < $bxh && $xh > $bxl && $yl < $byh && $yh > $byl} {
                odb::dbFill_destroy $fill
                dict incr ::eco_fill_removed $layer
                incr removed
                break
            }
        }
    }
    if {$removed > 0} { lappend ::eco_fill_windows {*}$windows }
    return $removed
}

# The fill command is run once a layer over the bounding box of the layer's
# windows. It keeps the fill that is there, and of what it adds only shapes
# on that layer and wholly inside one of its windows are kept.
proc eco_redraw_fill {} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    dict for {layer boxes} [eco_windows_by_layer $::eco_fill_windows] {
        set xl [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set yl [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
        set xh [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set yh [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
        set before {}
        foreach fill [$block getFills] { dict set before [$fill getId] 1 }
        density_fill -rules $::env(FILL_RULES) \
            -area [lmap value [list $xl $yl $xh $yh] {expr {double($value) / $scale}}]
        foreach fill [$block getFills] {
            if {[dict exists $before [$fill getId]]} { continue }
            set inside 0
            if {[[$fill getTechLayer] getName] eq $layer} {
                set rect [$fill getRect]
                foreach box $boxes {
                    lassign $box bxl byl bxh byh
                    if {[$rect xMin] >= $bxl && [$rect xMax] <= $bxh && [$rect yMin] >= $byl && [$rect yMax] <= $byh} {
                        set inside 1
                        break
                    }
                }
            }
            if {$inside} {
                dict incr ::eco_fill_drawn $layer
            } else {
                odb::dbFill_destroy $fill
            }
        }
    }
}

proc eco_fill_table {} {
    set layers [lsort -unique [concat [dict keys $::eco_fill_removed] [dict keys $::eco_fill_drawn]]]
    set lines [list [format "%-10s %8s %8s" Layer Removed Redrawn]]
    foreach layer [eco_routing_layers_in_order $layers] {
        set removed [expr {[dict exists $::eco_fill_removed $layer] ? [dict get $::eco_fill_removed $layer] : 0}]
        set drawn [expr {[dict exists $::eco_fill_drawn $layer] ? [dict get $::eco_fill_drawn $layer] : 0}]
        lappend lines [format "%-10s %8d %8d" $layer $removed $drawn]
    }
    return $lines
}

proc eco_routing_layers_in_order {names} {
    set ordered {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getName] in $names} { lappend ordered [$layer getName] }
    }
    return $ordered
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
# Extraction drops the router's patches, so the database is saved first.
proc eco_save {} {
    write_db      $::build_dir/6_final.odb
    write_def     $::build_dir/6_final.def
    write_verilog $::build_dir/6_final.v
}

proc eco_write_report {} {
    set handle [open $::report_dir/eco.changes w]
    puts $handle [join $::eco_changes "\n"]
    close $handle
    set handle [open $::report_dir/eco.fill w]
    puts $handle [join [eco_fill_table] "\n"]
    close $handle
}

proc eco_figures {} {
    record_figure eco_spares_used [llength $::eco_used_spares]
    record_figure eco_nets_new [llength $::eco_new_nets]
    record_figure eco_nets_rerouted [llength $::eco_rerouted_nets]
    record_figure eco_fill_removed [tcl::mathop::+ 0 {*}[dict values $::eco_fill_removed]]
    record_figure eco_fill_redrawn [tcl::mathop::+ 0 {*}[dict values $::eco_fill_drawn]]
    record_figure antenna_violations [ant::antenna_violation_count]
    if {$::eco_routed} { record_figure router_violations [detailed_route_num_drvs] }
}
