# Picture of a stage from its DEF, for the open tool's viewer

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef
read_def $::env(PICTURE_DEF)

# The supply straps, fillers and instance names would hide the placement
# and the routing.
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {{Misc/Instances/Names} false} \
    $::env(PICTURE_FILE)
