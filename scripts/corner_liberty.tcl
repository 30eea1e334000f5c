# Liberty of one ASAP7 corner (SS, TT or FF): the LVT and SLVT cells, and
# the SRAM's typical-only view
proc read_corner_liberty {lib_corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {LVT SLVT} {
        foreach name [list AO_${vt}_${lib_corner}_nldm_211120.lib.gz INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz \
                OA_${vt}_${lib_corner}_nldm_211120.lib.gz SEQ_${vt}_${lib_corner}_nldm_220123.lib \
                SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz] {
            read_liberty $lib_dir/asap7sc7p5t_$name
        }
    }
    read_liberty $lib_dir/fakeram_256x64.lib
}
