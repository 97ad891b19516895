set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 2000.0}]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing DisplayMin 0
gui::set_heatmap Routing DisplayMax 100

# The tiles block M1 to M6 and show as full on every view.
foreach {name direction layer} {
  3_groute_congestion    All        All
  3_groute_congestion_M4 Horizontal M4
  3_groute_congestion_M6 Horizontal M6
} {
  gui::set_heatmap Routing Direction $direction
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  save_image -resolution $resolution $pkx::block_dir/$name.png
}
