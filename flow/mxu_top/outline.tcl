# OUTLINE
# The die is a 6:1 rectangle. Its length is set by eight partitions, the
# centre region and the gaps, and the partition's height is chosen by the
# partition's floorplan so that they make up that shape.
set die_aspect 6.0
set part_count 8
set part_gap 6.0                    ;# between partitions, beside the centre, at the die's ends
set gap_count 10
set channel_height 12.0             ;# north and south channels, full length
set part_grid 0.192                 ;# partition origins on the M5 and M7 tracks
set centre_utilisation 0.58         ;# top cells over the centre region
set centre_cell_area 1988.7         ;# um2, top cells outside the channel stages, at the top's floorplan
set centre_hold_area 153.7          ;# um2, delay cells on the ring's scan links, routed
set aspect_tolerance 0.005          ;# a larger miss calls for a new centre_cell_area
