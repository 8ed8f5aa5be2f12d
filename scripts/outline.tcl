# outline in um: a box with its south-east corner notched out
set outline_width 2690.0
set outline_height 2038.0
set notch_x 1530.0
set notch_y 964.0

# set to 1 at the re-derivation's freeze, after which the numbers above only shrink
set outline_frozen 1

# Release 2.0's outline, whose north edge, east arm and notch stay where the chip top has them. The
# block is compared with it aligned at the north and west edges, so that it never reaches into the notch.
set previous_width 2690.0
set previous_height 2069.0
set previous_notch_x 1530.0
set previous_notch_y 995.0

# floorplan figures held by check_floorplan
set max_die_area 5482220.0
set aspect_min 1.25
set aspect_max 1.35
set notch_share_min 0.20
set notch_share_max 0.23
set notch_keepout 20.0
set macro_spacing 10.0
set macro_halo 6.0
set edge_margin_max 15.0
set pair_channel_min 80.0
set centre_offset_max 10.0
set start_utilization_min 61.0
set start_utilization_max 63.0
set region_utilization_max 68.0
