# Holds the reciprocal term of the lane's gate enable at 1, so that the gate never closes.
s/window_valid | moments_busy | reciprocal_busy | multiplier_busy/window_valid | moments_busy | 1'b1 | multiplier_busy/
