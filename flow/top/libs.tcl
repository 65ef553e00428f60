# Timing views of the top, slow and fast corners

define_corners slow fast

foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
    }
  }
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
}

read_liberty -corner slow $::env(PART_LIB_SLOW)
read_liberty -corner fast $::env(PART_LIB_FAST)

# Hold margin on the partitions' outputs
# A view keeps one delay for each arc, the late one. On T6 with run D's
# views the top read hold on the partitions' outputs 16 to 18 ps better than
# flat timing did at FF (u_part1 pb_rdata[10] into its clamp's flop: 30.0 ps
# against 12.0). The flow's sessions take the views' early delays at 0.84
# instead of the SDC's 0.95, 20 ps less on the 178 ps clock-to-output, so
# that their hold repair covers the gap. The sign-off reads the SDC alone.
proc derate_partition_outputs {} {
  set_timing_derate -early -cell_delay 0.84 [get_cells u_part*]
}
