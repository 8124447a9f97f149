# Rajah-FHA flow settings

set design_name rajah_fha
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Libraries
# The first threshold flavour gives the flops, the ties and the clock buffers.
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set corner_tags {slow SS fast FF typical TT}
set macro_masters {fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64}

proc stdcell_libs {corner} {
    global lib_dir vt_flavours vt_names corner_tags
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $vt_flavours {
        set name [dict get $vt_names $vt]
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${name}_${tag}_nldm_$release.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
    }
    return $files
}

proc macro_libs {} {
    global lib_dir macro_masters
    return [lmap master $macro_masters { set path $lib_dir/$master.lib }]
}

proc lef_files {} {
    global lef_dir vt_flavours macro_masters
    set files [list $lef_dir/asap7_tech_1x_201209.lef]
    foreach vt $vt_flavours { lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach master $macro_masters { lappend files $lef_dir/$master.lef }
    return $files
}

# Synthesis
# DFFHQx4 has no scan twin, and the slow, weak xp and x1p cells crowd the pins.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_period_ps 813.8
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set keep_hierarchy_min_cost 1000
set flatten_modules {rfha_compressor*}
# ABC recovers area on each path up to the longest of its module, which is
# 1,290 ps in its model for the symbol sums, and their Q product's final add
# then rippled to 865 ps at placement (R17). Their adders are kept as
# modules of their own, so that each is mapped for its own delay.
set keep_modules {rfha_carry_add*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Placement
# Each tie load gets a tie cell of its own within this distance (um), since
# the timer holds a tie net constant and no slew repair reaches it (R13).
set tie_separation 2
# The register clone stage stays off in the sign-off flow. Even with only
# gated registers cloned, the random runs of sign-off's RTL comparison
# differ from cycle 0 at loads of the copies (R14, attempt 3).
set clone_wide_registers 0

