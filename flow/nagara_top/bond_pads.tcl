# ==============================================================================
# bond_pads.tcl : bond pads outside every pad cell
# ==============================================================================

# The kit's bond pad is solid from Metal2 to TopMetal2, and every I/O cell
# carries its I/O supply from 7 um inside its outer edge, so a bond pad may
# only abut the cell on its outer side. With the pad cells at the die edge the
# bond pads lie outside the die, inside the seal ring that the GDS adds.
set bond_master_name bondpad_70x70
set bond_pad_cells   sg13g2_IOPad*

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bond_master [[ord::get_db] findMaster $bond_master_name]
if {$bond_master eq "NULL"} { flow_error "no view of $bond_master_name is loaded" }
set bond_size [$bond_master getWidth]

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
# A point of a master in the frame of an instance, before the instance is
# moved so that its box starts at its location.
proc orient_point {orient x y} {
    switch $orient {
        R0    { return [list $x $y] }
        R90   { return [list [expr {-$y}] $x] }
        R180  { return [list [expr {-$x}] [expr {-$y}]] }
        R270  { return [list $y [expr {-$x}]] }
        MY    { return [list [expr {-$x}] $y] }
        MX    { return [list $x [expr {-$y}]] }
        MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
        MXR90 { return [list $y $x] }
    }
    flow_error "unknown orientation $orient"
}

proc orient_box {orient x0 y0 x1 y1} {
    lassign [orient_point $orient $x0 $y0] ax ay
    lassign [orient_point $orient $x1 $y1] bx by
    return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# A box in master coordinates placed as the instance is.
proc instance_box {inst x0 y0 x1 y1} {
    set master [$inst getMaster]
    set orient [$inst getOrient]
    lassign [orient_box $orient 0 0 [$master getWidth] [$master getHeight]] ox oy
    lassign [orient_box $orient $x0 $y0 $x1 $y1] bx0 by0 bx1 by1
    set location [$inst getLocation]
    set dx [expr {[lindex $location 0] - $ox}]
    set dy [expr {[lindex $location 1] - $oy}]
    return [list [expr {$bx0 + $dx}] [expr {$by0 + $dy}] [expr {$bx1 + $dx}] [expr {$by1 + $dy}]]
}

# The bond pin of a pad cell is the one that reaches its outer edge (y = 0 of
# the master) on TopMetal2. A supply pad has its supply pin there.
proc bond_pin {master} {
    set found {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "TopMetal2"} { continue }
                if {[$box yMin] == 0} {
                    lappend found [list $mterm [$box xMin] [$box xMax]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        flow_error "[$master getName] has [llength $found] pins on its outer edge, not one"
    }
    return [lindex $found 0]
}

proc side_of {pad_box bond_box} {
    lassign $pad_box px0 py0 px1 py1
    lassign $bond_box bx0 by0 bx1 by1
    if {$bx1 <= $px0} { return west }
    if {$bx0 >= $px1} { return east }
    if {$by1 <= $py0} { return south }
    if {$by0 >= $py1} { return north }
    flow_error "bond pad box $bond_box does not lie outside its pad $pad_box"
}

# ------------------------------------------------------------------------------
# Pad cells
# ------------------------------------------------------------------------------
set pads {}
foreach inst [$block getInsts] {
    if {[string match $bond_pad_cells [[$inst getMaster] getName]]} { lappend pads $inst }
}
if {[llength $pads] == 0} { flow_error "no pad cells match $bond_pad_cells" }
set pads [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pads]

# ------------------------------------------------------------------------------
# Placement and connection
# ------------------------------------------------------------------------------
set bond_count [dict create west 0 south 0 east 0 north 0]
foreach pad $pads {
    set master [$pad getMaster]
    lassign [bond_pin $master] mterm pin_x0 pin_x1
    set centre [expr {($pin_x0 + $pin_x1) / 2}]
    set bond_box [instance_box $pad [expr {$centre - $bond_size / 2}] [expr {-$bond_size}] \
        [expr {$centre + $bond_size / 2}] 0]
    set pad_box [instance_box $pad 0 0 [$master getWidth] [$master getHeight]]
    set side [side_of $pad_box $bond_box]

    set name [regsub {^u_pad_} [$pad getName] u_bond_]
    if {$name eq [$pad getName]} { set name u_bond_[$pad getName] }
    set bond [$block findInst $name]
    if {$bond ne "NULL"} {
        flow_error "bond pad $name is already placed"
    }
    set bond [odb::dbInst_create $block $bond_master $name]
    $bond setOrient [$pad getOrient]
    $bond setLocation [lindex $bond_box 0] [lindex $bond_box 1]
    $bond setPlacementStatus FIRM

    set pad_term [$pad findITerm [$mterm getName]]
    set net [$pad_term getNet]
    if {$net eq "NULL"} { flow_error "[$pad getName]/[$mterm getName] has no net" }
    set bond_term [$bond findITerm pad]
    $bond_term connect $net
    if {[$pad_term isSpecial]} { $bond_term setSpecial }

    set placed [$bond getBBox]
    if {[list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]] ne $bond_box} {
        flow_error "$name did not land at $bond_box"
    }
    dict incr bond_count $side
}

foreach side {west south east north} {
    record_figure bond_pads_$side [dict get $bond_count $side]
}
puts "Bond pads: [llength $pads] placed ([join [lmap {side count} $bond_count {string cat $side " " $count}] {, }])"
