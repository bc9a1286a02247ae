# Metal revision settings

# The library's fanout limit, which repair built the reset tree and the wide nets to
set fanout_limit 8
# A tap further than this from its gate needs a spare buffer
set patch_reach 200.0
# The patch routes on Metal2 and Metal3 alone, so that the change needs the masks of those two layers and of
# Via1 and Via2, and no more
set patch_layers Metal2-Metal3
set patch_bottom_layer Metal2
set patch_top_layer Metal3

# Taps: signal, root net in the base revision, and the patch cell that the tap is chosen near. Any copy of
# the root behind buffers carries the same signal.
set patch_taps {
    status_write        _02423_                             spare_g29_nand2_0
    write_data_9        {u_bridge.access_write_data\[9\]}  spare_g29_nand2_0
    flush_record_n      _02525_                             spare_g29_o21ai_0
    converged_result_n  _33176_                             spare_g29_inv_0
    status_read         _00692_                             spare_g29_and2_0
    capture_n           _00410_                             spare_g29_and2_0
    read_data_9         _01818_                             spare_g29_a21oi_0
    core_reset          _00537_                             spare_g29_flop_0
    unconverged         scan_36726_Q                        spare_g29_flop_0
}

# Pins of the patch: cell, pin and net, where @NAME is a tap. The sticky bit is set at the flush's end unless
# the step converged, and held unless a STATUS write clears bit 9:
#   next = !flush_record_n & !converged_result_n | unconverged & !(status_write & write_data_9)
# The read data's bit 9 takes it on a STATUS read, where it was 0. The group's MUX2 is not used, since the
# wires around it leave its output no access point:
#   read_data_9_next = read_data_9 | status_read & capture_n & unconverged
set patch_pins {
    spare_g29_nand2_0                    A        @status_write
    spare_g29_nand2_0                    B        @write_data_9
    spare_g29_nand2_0                    Y        metal_clear_n
    spare_g29_nand2_1                    A        @unconverged
    spare_g29_nand2_1                    B        metal_clear_n
    spare_g29_nand2_1                    Y        metal_hold_n
    spare_g29_inv_0                      A        @converged_result_n
    spare_g29_inv_0                      Y        metal_converged_result
    spare_g29_o21ai_0                    A1       @flush_record_n
    spare_g29_o21ai_0                    A2       metal_converged_result
    spare_g29_o21ai_0                    B1       metal_hold_n
    spare_g29_o21ai_0                    Y        metal_unconverged_next
    spare_g29_flop_0                     D        metal_unconverged_next
    spare_g29_flop_0                     RESET_B  @core_reset
    spare_g29_and2_0                     A        @status_read
    spare_g29_and2_0                     B        @capture_n
    spare_g29_and2_0                     X        metal_status_read_now
    spare_g29_a21oi_0                    A1       metal_status_read_now
    spare_g29_a21oi_0                    A2       @unconverged
    spare_g29_a21oi_0                    B1       @read_data_9
    spare_g29_a21oi_0                    Y        metal_read_data_9_n
    spare_g29_inv_1                      A        metal_read_data_9_n
    spare_g29_inv_1                      Y        metal_read_data_9_next
    {u_regs.access_read_data[9]$_DFF_PP0_} D      metal_read_data_9_next
}
