set libs $platform/lib/NLDM
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  # the memories have a typical view only, which serves both corners
  foreach memory $memories {
    read_liberty -corner $corner $libs/$memory.lib
  }
}
