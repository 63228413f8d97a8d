# Kit and macro Liberty of one corner, for a session that times that corner alone
proc read_corner_libraries {corner} {
  global platform
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach pattern {
      AO_%s_%s_nldm_211120.lib.gz
      INVBUF_%s_%s_nldm_220122.lib.gz
      OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib
      SIMPLE_%s_%s_nldm_211120.lib.gz
    } {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $tag]
    }
  }
  foreach master {fakeram7_64x21 fakeram_256x64 fakeregfile_128x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}
