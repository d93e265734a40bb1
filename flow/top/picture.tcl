# Top layout picture from a DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Leave out the supply straps and their pins
# They would cover the cells in a picture of the whole die.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Draw the cells without names, taps or fill
# Cells narrower than about two pixels are left out of a picture, so the die is drawn at 0.25 um a pixel.
save_image -resolution 0.25 -display_option {Misc/Instances/Names false} -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* true} $::env(IMAGE)
