# ============================================================================
# obstructions.tcl    Where the top's routers may not go
# ============================================================================

# Top signals stay in the band and the channels. Every stage that routes
# sets these up before its global route and removes them after its
# detailed route, since they only steer the routers.
#
# Partitions: the partition's abstract holds only its real shapes, so each
# partition is blocked from Metal2 to Metal5, all but a strip along the
# edge that faces the band, where its pins lie. TopMetal1 is left open,
# because the top's supply vias land on the partition's TopMetal1 pins
# there.
#
# Die margins: the strips between a partition and the die's edges carry
# no top cell and no pin, only TopMetal2 straps. Left open, they let an
# incremental reroute through a full band take the long way round: in run
# T13 the ECO stage sent two u_part3 dmp_data nets down the channel, along
# the south margin and up the east one (5.5 mm each where 0.65 mm would
# do), and their 0.82 pF gave 5.65 ns slew at the slow corner. They are
# blocked on every signal layer, Metal2 to TopMetal1. The channels stay
# open for the clock from its south pin and the channels' cells.
proc route_obstructions {} {
    global partitions pin_strip
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set die   [$block getDieArea]
    set part_top   [[$tech findLayer Metal5] getRoutingLevel]
    set margin_top [[$tech findLayer TopMetal1] getRoutingLevel]
    set strip [ord::microns_to_dbu $pin_strip]
    set count 0
    foreach {name placement} $partitions {
        lassign $placement orientation column row
        set box [[$block findInst $name] getBBox]

        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$row eq "north"} {
            incr y0 $strip
        } else {
            incr y1 -$strip
        }
        set rects [list [list $part_top [$box xMin] $y0 [$box xMax] $y1]]

        # The outer side strip runs on to the die's corner, the outer end
        # strip spans the partition's width.
        if {$column eq "west"} {
            set side_x0 [$die xMin]
            set side_x1 [$box xMin]
        } else {
            set side_x0 [$box xMax]
            set side_x1 [$die xMax]
        }
        if {$row eq "south"} {
            set end_y0 [$die yMin]
            set end_y1 [$box yMin]
            set side_y0 [$die yMin]
            set side_y1 [$box yMax]
        } else {
            set end_y0 [$box yMax]
            set end_y1 [$die yMax]
            set side_y0 [$box yMin]
            set side_y1 [$die yMax]
        }
        foreach rect [list [list $side_x0 $side_y0 $side_x1 $side_y1] \
                           [list [$box xMin] $end_y0 [$box xMax] $end_y1]] {
            lassign $rect x0 ry0 x1 ry1
            if {$x1 > $x0 && $ry1 > $ry0} {
                lappend rects [list $margin_top {*}$rect]
            }
        }

        foreach rect $rects {
            lassign $rect top x0 ry0 x1 ry1
            foreach layer [$tech getLayers] {
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 &&
                    [$layer getRoutingLevel] <= $top} {
                    odb::dbObstruction_create $block $layer $x0 $ry0 $x1 $ry1
                    incr count
                }
            }
        }
    }
    puts "obstructions: $count over the partitions and the die margins"
}

proc clear_obstructions {} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
}
