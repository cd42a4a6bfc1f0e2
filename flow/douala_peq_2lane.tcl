# ----------------------------------------------------------------------------
# douala_peq_2lane.tcl  Flow settings of the two-lane block
# ----------------------------------------------------------------------------
# Values that differ from douala_peq's, by stage. The flow reads them after
# settings.tcl.

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------
set design                 douala_peq_2lane

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The bank array moves to the north of the west leg, and both lanes, their
# buffers, the capture and the post-processor's datapath share the band
# below it and the south leg.
set outline_heights        {2 2237.76}
set bank_array_edge        north
set lane_slots             {2 {south band}}
set lane_patterns          {{u_peq.gen_lane?0?.*} {u_peq.gen_lane?1?.*}}
# Lane 1 stands east of its buffer by the width of the input buffer's region,
# into the free rows at the foot of the south leg.
set band_lane_offset       260.0
set input_buffer_patterns  {*u_post.gen_input?*}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set spare_wrapper          u_peq

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Without a bound the tree spread the registers over 0.92 ns at the slow
# corner. A bound of 0.30 ns gave 0.63, and 0.20 gave 0.96.
set cts_max_skew           0.30

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set placed_utilization     55.1
