# The GUI draws offscreen (QT_QPA_PLATFORM=offscreen), since CI has no display.
read_db $::env(PICTURE_DB)
set ::picture_png $::env(PICTURE_PNG)
set ::picture_resolution $::env(PICTURE_UM_PER_PIXEL)
gui::show "source [file normalize flow/lib/picture_view.tcl]" false
