# pin sides

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$block dbuToMicrons [$core xMin]]
set core_bottom [$block dbuToMicrons [$core yMin]]
set core_top [$block dbuToMicrons [$core yMax]]
set slice_master [[ord::get_db] findMaster vpu_slice]
set slice_width [$block dbuToMicrons [$slice_master getWidth]]
set slice_height [$block dbuToMicrons [$slice_master getHeight]]

# sample buffer on the west edge and result stream on the east edge, both within the spine
set spine_bottom [expr {$core_bottom + $slice_height + 10}]
set spine_top [expr {$core_top - $slice_height - 10}]
set_io_pin_constraint -region left:$spine_bottom-$spine_top -pin_names [port_names {sb_*}]
set_io_pin_constraint -region right:$spine_bottom-$spine_top -pin_names [port_names {rs_*}]

# clocks and resets at the mouth of the south channel
# Both clocks come from the chip's clock controller and are timed together, so their pins sit side by side and
# their trunks run up the same channel to the middle of the spine, from where the trees spread to the four slices
# and the spine. The resets' synchronizers sit there too.
set channel_middle [expr {$core_left + $slice_width + 20.0}]
set_io_pin_constraint -region bottom:[expr {$channel_middle - 4}]-[expr {$channel_middle + 4}] \
  -pin_names [port_names {clk axi_clk rst_n axi_aresetn}]

# AXI4-Lite, fault and test pins around the mouth of the south channel
set_io_pin_constraint -region bottom:[expr {$channel_middle - 60}]-[expr {$channel_middle + 60}] \
  -pin_names [port_names {axi_aw* axi_araddr* axi_arvalid axi_arready axi_w* axi_b* axi_r* fault_* scan_*}]
