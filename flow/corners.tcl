# Slow corner for setup, fast for hold; the SRAMs have one view for both
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} lib_corner {SS FF} {
  foreach lib [concat [corner_library_set $lib_corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
