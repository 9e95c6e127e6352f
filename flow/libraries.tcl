# Libraries and corners

set flow_corners slow
if {[info exists ::env(CORNERS)]} {
  set flow_corners $::env(CORNERS)
}
define_corners {*}$flow_corners
suppress_message STA 1212

# Read cells, macros and tile views per corner
foreach corner $flow_corners {
  switch $corner {
    slow {
      set corner_libs [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS) $::env(EXTRA_LIBS_SLOW)]
    }
    typical {
      set corner_libs [concat $::env(LIBS_TYPICAL) $::env(MACRO_LIBS) $::env(EXTRA_LIBS_TYPICAL)]
    }
    default {
      set corner_libs [concat $::env(LIBS_FAST) $::env(MACRO_LIBS) $::env(EXTRA_LIBS_FAST)]
    }
  }
  foreach lib $corner_libs {
    read_liberty -corner $corner $lib
  }
}
