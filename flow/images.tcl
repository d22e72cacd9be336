# LAYOUT
# Cells are drawn only at a fine resolution, so the picture is drawn large
# and scaled down afterwards.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} { read_lef $platform/lef/$memory.lef }
read_def $::env(DEF)
save_image -resolution 0.1 \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} -display_option {{Instances/Physical/*} false} \
  $::env(PICTURE)
