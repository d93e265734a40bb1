# Layout picture from a DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $::env(DEF_FILE)

# Draw the cells and pins, without the power grid that would cover them
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
