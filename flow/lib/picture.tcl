# Layout picture from a DEF

# The DEF and the image file come as environment variables
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and the M9 straps, without the rails and vias
save_image -resolution 0.25 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Layers/M1} false} \
    -display_option {{Layers/M2} false} \
    -display_option {{Layers/V1} false} \
    $::env(PICTURE_FILE)
