set platform $::env(PLATFORM_DIR)

# SS liberty, every Vt
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
if {$::env(TILE_LIB_SLOW) ne ""} {
  read_liberty $::env(TILE_LIB_SLOW)
}

set_thread_count $::env(THREADS)
