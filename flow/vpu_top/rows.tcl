# rows around the slices and coefficient tables

# The halo keeps the top's cells off the macros' pin edges, so that the router can reach every pin.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 5
