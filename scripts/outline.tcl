# outline in um: a box with its south-east corner notched out
set outline_width 2920.0
set outline_height 1950.0
set notch_x 1610.0
set notch_y 1000.0

# set to 1 at RTL freeze, after which the numbers above only shrink
set outline_frozen 1

# floorplan figures held by check_floorplan
set min_width 2900.0
set aspect_ratio 1.3
set aspect_tolerance 0.1
set notch_share 0.2
set notch_share_tolerance 0.05
set notch_keepout 20.0
set macro_spacing 10.0
set macro_halo 6.0
