# the pending count is added to the low word only, so its carry into bit 32 is lost
s/^        snapshot_q <= {24'd0, slice_value + {32'd0, slice_pending}};$/        snapshot_q <= {24'd0, slice_value[39:32], slice_value[31:0] + {24'd0, slice_pending}};/
