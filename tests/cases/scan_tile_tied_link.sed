# Ties the scan input of the first flop of the tile's chain 5 low.
s/\.SI(scan_in_5_buffered)/.SI(1'b0)/
