# Ties the test enable of the lane's clock gate high, so that the gate passes every edge.
s/\.scan_en   (scan_en),/.scan_en   (1'b1),/
