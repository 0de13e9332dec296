# ASAP7 views for synthesis and the equivalence check

set platform_dir $env(FLOW_HOME)/platforms/asap7

# SS Liberty, LVT first because the first file sets the time unit, and the macro last
set liberty_files {}
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
lappend liberty_files $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# Technology, cell and macro LEF
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeregfile_64x64.lef
