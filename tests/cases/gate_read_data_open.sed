# Enables the line buffer's read data register at every edge, not only in the cycle after a read.
s/\.enable  (r\.read_pending),/.enable  (1'b1),/
