# LIBRARIES BY CORNER
# SS is the setup corner and FF the hold corner. The fakeram views are typical only, so the SDC derates them more.
set platform_dir $env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
set macro_names {fakeram_256x64}
set primary_vt [string map {VT ""} [lindex $env(ASAP7_PLACE_VT) 0]]   ;# flops, ties, taps and clock buffers

# The kit's FF views lack a few XOR and half-adder arcs of the SS views, and some output pins carry timing groups.
suppress_message STA 1111
suppress_message STA 1212

define_corners {*}$env(ASAP7_CORNERS)
foreach corner $env(ASAP7_CORNERS) {
  foreach vt $env(ASAP7_PLACE_VT) {
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $liberty_dir/$macro.lib
  }
}

