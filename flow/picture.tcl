# Picture of the placed layout

set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(FLOW_DEF)

# The supply rails and mesh would cover the cells, so no metal shows.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.25 {*}$hidden $::env(FLOW_IMAGE)
