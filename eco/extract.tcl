# Parasitics of a routed DEF, extracted as the sign-off command does

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_DEF)

# The technology LEF gives the cuts no resistance, and extraction reads it from
# there, so the platform's via values (setRC.tcl, in kilohms) go in as ohms,
# with V9 taking V8's.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
