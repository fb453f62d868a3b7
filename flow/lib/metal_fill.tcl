# ==============================================================================
# metal_fill.tcl : metal fill of a routed level
# ==============================================================================

# ------------------------------------------------------------------------------
# Fill in an area
# ------------------------------------------------------------------------------
# Fill shapes touching the area are removed first, so the same area can be
# filled again after an ECO without stacking fill on fill.
proc remove_metal_fill {area} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign [lmap value $area {expr {round($value * $units)}}] x0 y0 x1 y1
    set removed 0
    foreach fill [$block getFills] {
        set box [$fill getRect]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
            continue
        }
        odb::dbFill_destroy $fill
        incr removed
    }
    return $removed
}

# The router clips the fill area to the die without a word, so an area that
# reaches past the die, out to the seal ring, is filled under a die grown to
# hold it. The die is set back at once and the fill outside it stays.
proc metal_fill {rules area} {
    if {![file readable $rules]} {
        flow_error "no fill rules in $rules"
    }
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    lassign [lmap value $area {expr {round($value * $units)}}] x0 y0 x1 y1
    set grown [odb::Rect [expr {min($x0, [$die xMin])}] [expr {min($y0, [$die yMin])}] \
                         [expr {max($x1, [$die xMax])}] [expr {max($y1, [$die yMax])}]]

    remove_metal_fill $area
    $block setDieArea $grown
    set status [catch {density_fill -rules $rules -area $area} message]
    $block setDieArea [odb::Rect {*}$die_box]
    if {$status} {
        flow_error "metal fill failed: $message"
    }
}

proc fill_counts {} {
    set counts [dict create]
    foreach fill [[ord::get_db_block] getFills] {
        dict incr counts [[$fill getTechLayer] getName]
    }
    return $counts
}

# ------------------------------------------------------------------------------
# Level fill
# ------------------------------------------------------------------------------
# A level fills its die unless it sets fill_area (um, x0 y0 x1 y1) first.
if {![info exists fill_area]} {
    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set fill_area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        expr {double($value) / $units}
    }]
}

# A level may share another level's rules
if {![info exists fill_rules]} { set fill_rules flow/fill/$level.json }
set fill_start [clock milliseconds]
metal_fill $fill_rules $fill_area

# Areas that belong to another layout (fill_keepout, um boxes) are cleared
if {[info exists fill_keepout]} {
    foreach box $fill_keepout {
        puts "Fill: [remove_metal_fill $box] shapes cleared from {$box}"
    }
}
set fill_time [expr {([clock milliseconds] - $fill_start) / 1000.0}]

# Every layer of the rules file must hold fill
set handle [open $fill_rules]
set fill_layers [lmap {match name} [regexp -all -inline {"name":\s*"(\w+)"} [read $handle]] {set name}]
close $handle
set counts [fill_counts]
set empty [lmap layer $fill_layers {expr {[dict exists $counts $layer] ? [continue] : $layer}}]
if {[llength $empty]} {
    flow_error "metal fill drew nothing on [join $empty {, }] in {$fill_area}"
}
foreach layer [lsort [dict keys $counts]] {
    record_figure fill_shapes_$layer [dict get $counts $layer]
}
record_figure fill_runtime_s $fill_time
