# Liberty at the slow and fast corners

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212

# Standard cells first, so that the session's units are theirs (ps, fF)
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
  foreach vt $::env(FLOW_VT) {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}
