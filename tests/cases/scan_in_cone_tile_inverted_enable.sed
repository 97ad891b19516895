# Puts an inverter between the tile's scan_en port and all of its loads.
s/(scan_en)/(scan_en_inverted)/g
/^ input scan_en;$/a\ wire scan_en_inverted;
/^endmodule/i\ INVx2_ASAP7_75t_R scan_en_invert (.A(scan_en),\n    .Y(scan_en_inverted));
