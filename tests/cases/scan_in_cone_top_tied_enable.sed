# Ties the scan_en pin of the first tile instance low.
0,/^    \.scan_en(/s/^    \.scan_en([^)]*)/    .scan_en(1'b0)/
