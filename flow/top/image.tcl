# Picture of a layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(DEF_FILE)

# Draw cells, macros and pins without the supply mesh. Cells show only
# below about 0.15 um a pixel.
save_image -resolution 0.12 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $::env(IMAGE_FILE)
