# Top floorplan
#
# The five partitions stand in one row along the north edge, west to east u_tile_a0, u_tile_a1,
# u_timer, u_tile_b0 and u_tile_b1, every one with its ports on its south edge. Table A's tiles are
# drawn as hardened (R0) and table B's mirrored (MY), so every tile's timer ports face the timer.
# The top's own logic fills the strip along the south edge, between the partitions' ports and the
# block's pins in the middle of the south edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition pins lie on the M5 tracks (0.012 um plus multiples of 0.048 um) of their own outline,
# and the tile is an odd number of half pitches wide, so every origin on the 0.048 um grid keeps
# the pins of a copy in R0 or MY on the top's tracks.
proc on_grid {value} {
    expr {ceil($value / 0.048 - 1e-6) * 0.048}
}
set row {u_tile_a0 R0 u_tile_a1 R0 u_timer R0 u_tile_b0 MY u_tile_b1 MY}
set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {rct_tile rct_timer}} { dict set partitions [$inst getName] $inst }
}
foreach {name orientation} $row {
    if {![dict exists $partitions $name]} { error "floorplan: partition $name missing from the netlist" }
}
if {[dict size $partitions] != [llength $row] / 2} { error "floorplan: partitions outside the row: [dict keys $partitions]" }

set x [on_grid $edge_margin]
set bottom {}
foreach {name orientation} $row {
    set master [[dict get $partitions $name] getMaster]
    set y [expr {floor(($die_height - $edge_margin) * $dbu - [$master getHeight]) / $dbu}]
    set y [expr {floor($y / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [dict get $partitions $name] setPlacementStatus FIRM
    lappend bottom $y
    set x [on_grid [expr {$x + [$master getWidth] / double($dbu) + $partition_channel}]]
}

# The channels between the columns are plain: no cell of the top goes there.
set boxes [lmap {name orientation} $row { [dict get $partitions $name] getBBox }]
for {set i 1} {$i < [llength $boxes]} {incr i} {
    set west [lindex $boxes [expr {$i - 1}]]
    set east [lindex $boxes $i]
    odb::dbBlockage_create $block [$west xMax] [expr {min([$west yMin], [$east yMin])}] [$east xMin] [[$block getDieArea] yMax]
}
puts [format "floorplan: partitions from y %.3f um, east end at %.3f um" [tcl::mathfunc::min {*}$bottom] \
    [expr {[[lindex $boxes end] xMax] / double($dbu)}]]

# Regions in the strip under each tile's own ports, for its probe and update channels with their
# skids and its reply input registers, and under the timer for the completion unit. The scan swap
# after this script rebuilds every flop, and the rebuilt flops leave the groups, so the placed
# DEF lists the regions and no groups. The placement with them still routes with far less
# overflow than one without, and one whose groups keep their flops routes worse (run record
# Floorplan at 3:2).
set tile_index {u_tile_a0 0 u_tile_a1 1 u_tile_b0 2 u_tile_b1 3}
set reply_widths {reply_valid_r 1 reply_tag_r 5 reply_kind_r 2 reply_duplicate_r 1 reply_free_r 1
    reply_slot_r 2 reply_key_r 52 reply_generation_r 2 reply_context_r 64}
set members [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_dispatch\.tile\[(\d)\]\.u_(probe|update)\.} $name -> tile]} {
        dict lappend members tile$tile $inst
    } elseif {[regexp {^u_dispatch\.(reply_\w+_r)\[(\d+)\]} $name -> register bit]} {
        dict lappend members tile[expr {$bit / [dict get $reply_widths $register]}] $inst
    } elseif {[string match u_dispatch.u_completion.* $name]} {
        dict lappend members completion $inst
    }
}

proc fence {name box insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "floorplan: %s, %d registers in %.2f %.2f %.2f %.2f um" $name [llength $insts] \
        {*}[lmap value $box { expr {$value / double([$block getDbUnitsPerMicron])} }]]
}

set strip_top [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set channel_bottom [expr {$strip_top - round($channel_band * $dbu)}]
foreach {name index} $tile_index {
    set pins {}
    foreach iterm [[dict get $partitions $name] getITerms] {
        if {![regexp {^(probe|update|reply|result)_} [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        lappend pins [$pin xMin] [$pin xMax]
    }
    fence channel_$name [list [tcl::mathfunc::min {*}$pins] $channel_bottom [tcl::mathfunc::max {*}$pins] $strip_top] \
        [dict get $members tile$index]
}
set timer_box [[dict get $partitions u_timer] getBBox]
fence completion [list [$timer_box xMin] $channel_bottom [$timer_box xMax] $strip_top] [dict get $members completion]

# Every partition port enters the strip at its top, where the wires turn along the strip on M2
# and M4. Global placement leaves a band of rows there free, so the turns find free tracks. The
# band is a soft blockage, because OpenROAD's DEF reader refuses one that is soft and partial,
# and the placement check refuses the taps under a hard one.
set pin_band [odb::dbBlockage_create $block [[$block getCoreArea] xMin] [expr {$strip_top - round($pin_band_height * $dbu)}] \
    [[$block getCoreArea] xMax] $strip_top]
$pin_band setSoft
