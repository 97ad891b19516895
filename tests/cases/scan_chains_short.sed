# Drops the first flop of chain 2 from a chain list.
/^2\t0\t/d
