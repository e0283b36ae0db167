# Liberty of the slow and fast corners: cells, top memories and the partition's views

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners slow fast

foreach {corner lib_tag} {slow SS fast FF} {
  foreach vt $::env(FLOW_VT) {
    foreach stem {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $stem $vt $lib_tag]
    }
  }
  # The memories have a typical view only, derated by the SDC
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
  read_liberty -corner $corner $::env(PART_VIEWS)/cru_part_$corner.lib
}
