# ASAP7 views and estimates shared by the OpenROAD stages of both levels

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# The first flavour gives the flops, taps and clock buffers.
set vt_flavours {L R SL}

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

proc read_kit_lefs {macros} {
  global platform_dir vt_flavours
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Slow and fast corners. The SRAMs have one typical view, used at both.
proc read_kit_libs {macros} {
  global library_dir vt_flavours
  define_corners slow fast
  foreach corner {slow fast} code {SS FF} {
    foreach flavour $vt_flavours {
      foreach group {AO_%VT_%_nldm_211120.lib.gz INVBUF_%VT_%_nldm_220122.lib.gz
                     OA_%VT_%_nldm_211120.lib.gz SIMPLE_%VT_%_nldm_211120.lib.gz
                     SEQ_%VT_%_nldm_220123.lib} {
        set name [string map [list %VT ${flavour}VT %_ ${code}_] $group]
        read_liberty -corner $corner $library_dir/asap7sc7p5t_$name
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $library_dir/$macro.lib
    }
  }
}

# One corner alone, for sessions that write a corner's timing view
proc read_kit_corner_libs {macros corner} {
  global library_dir vt_flavours
  set code [dict get {slow SS fast FF typical TT} $corner]
  define_corners $corner
  foreach flavour $vt_flavours {
    foreach group {AO_%VT_%_nldm_211120.lib.gz INVBUF_%VT_%_nldm_220122.lib.gz
                   OA_%VT_%_nldm_211120.lib.gz SIMPLE_%VT_%_nldm_211120.lib.gz
                   SEQ_%VT_%_nldm_220123.lib} {
      set name [string map [list %VT ${flavour}VT %_ ${code}_] $group]
      read_liberty -corner $corner $library_dir/asap7sc7p5t_$name
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
}

# Cells the flow never adds, at both levels. DFFHQx4 has no scan twin.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG*}
proc set_kit_dont_use {} {
  set_dont_use $::kit_dont_use
}

proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Plain fillers in each flavour, because a filler must match the implant of
# its neighbours
proc kit_fillers {} {
  global vt_flavours
  set fillers {}
  foreach flavour $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  return $fillers
}

# Fanout limit of the partition's electrical repair, which otherwise leaves
# high-fanout nets such as the scan enable's as long wires with one strong
# driver
set max_fanout 20
