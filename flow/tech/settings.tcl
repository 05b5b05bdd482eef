# Technology settings for tse on ihp-sg13g2

# Cells barred from the whole flow, on top of the kit's own list
# The design has no latch and no internal three-state bus, so none may appear.
set extra_dont_use {
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
  sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
}

# Delay cells, used only by hold repair
set hold_cells {
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}

# Scan flops, put in only by the scan swap after the floorplan
set scan_cells {
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}

# Clock tree cells
# The kit has no dedicated clock cells. The weak sizes are left out, because
# at the fanout limit of 8 they give slow edges at the leaves.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_inverters {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# Fillers without decap
# Decap cells break rule M1.b, so only the plain fillers of the kit stay.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# Metal fill layers left out
# TopMetal2 belongs to the chip, so the block draws nothing on it, fill
# included.
set fill_removed_layers {TopMetal2}

# Taps
# The kit's cells carry their own well ties, so no tap cell is placed.
set tap_cells {}

# Routing tracks of the signal layers, in um
# One track per cell site (0.48) across and per row ninth (0.42) along rows.
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

# Global routing capacity cut per layer
# Metal2 and Metal3 carry most pin access, so they keep more room for the
# detailed router. Metal1 holds the rails and the cells' pins.
set layer_adjustment {
  Metal1 0.80
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}

# Signal layers
set min_routing_layer Metal1
set max_routing_layer Metal5
