# ==============================================================================
# fill_ground.tcl : metal fill as ground wires, for extraction
# ==============================================================================

# The extractor reads no fill shape, so each one becomes a special wire of
# the ground net, which it takes as grounded metal beside and across signal
# wires. The result is written to a copy for extraction only, never back to
# the layout.

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
if {[info exists ::env(FILL_DATABASE)]} {
    read_db $::env(FILL_DATABASE)
} else {
    foreach lef $::env(FILL_LEFS) { read_lef $lef }
    read_def $::env(FILL_DEF)
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill to ground
# ------------------------------------------------------------------------------
set ground_name [expr {[info exists ::env(FILL_GROUND_NET)] ? $::env(FILL_GROUND_NET) : "VSS"}]
set ground [$block findNet $ground_name]
if {$ground eq "NULL"} {
    set ground [odb::dbNet_create $block $ground_name]
    $ground setSigType GROUND
    $ground setSpecial
}
if {[$ground getSigType] ne "GROUND" || ![$ground isSpecial]} {
    puts "Error: $ground_name is not a special ground net"
    exit 1
}

set fills [$block getFills]
if {![llength $fills]} {
    puts "Error: the layout holds no fill"
    exit 1
}
set swire [odb::dbSWire_create $ground ROUTED]
set counts [dict create]
foreach fill $fills {
    set box [$fill getRect]
    set layer [$fill getTechLayer]
    odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
    dict incr counts [$layer getName]
    odb::dbFill_destroy $fill
}

dict for {layer count} $counts {
    puts [format "Fill: %-10s %8d shapes to %s" $layer $count $ground_name]
}
puts "Fill: [llength $fills] shapes to $ground_name, [llength [$block getFills]] fill shapes left"
write_db $::env(FILL_OUTPUT)
