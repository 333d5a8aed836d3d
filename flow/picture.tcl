read_db build/drb_chip/3_place.odb

# Macros, pads and channel blockages, without the supply nets
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  runs/drb_chip_placed.png
