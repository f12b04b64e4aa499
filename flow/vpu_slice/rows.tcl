# Cell rows and macro keep-outs

# Rows stop 10 um short of every macro. The strip in front of a pin edge then keeps its tracks for the pins' wires,
# and the other edges keep the placer from packing cells against the macro where no pin can reach them.
cut_rows -halo_width_x 10.0 -halo_width_y 10.0
