# Moves the tile's scan_in[5] from the SI pin of its first flop onto that
# flop's D pin, and the former D net onto SI.
/^    \.D(/{
N
N
s/^    \.D(\([^)]*\)),\n\(    \.SE([^)]*),\n\)    \.SI(scan_in_5_buffered))/    .D(scan_in_5_buffered),\n\2    .SI(\1))/
}
