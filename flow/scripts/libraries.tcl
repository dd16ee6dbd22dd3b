# ============================================================================
# libraries.tcl : cell Liberty of one corner, as the platform lists it
# ============================================================================

# The platform names each group by its release date. Globbing would also
# pick up a second SIMPLE release that the flow never reads.
proc read_cell_libraries {corner} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach flavour {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    if {[[ord::get_db] findMaster fakeregfile_32x46] ne "NULL"} {
        read_liberty $lib_dir/fakeregfile_32x46.lib
    }
}
