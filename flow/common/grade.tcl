# SPEED GRADE
# What the flow does differently in the two grades. The period and the port
# budgets are in each grade's functional constraints; the RTL, outlines,
# pins, grid and floorplan are shared. GRADE comes from make.
set grade $::env(GRADE)
switch -- $grade {
  standard {
    # Tile hold repair and the tile's recovery keep 5 ps at FF
    set tile_hold_margin 5
    # Paths inside a tile read up to 8 ps worse in flat timing than alone,
    # and the pair must keep 5 ps flat: the tile's setup floor at SS, where
    # the downsizing and the leakage recovery stop
    set tile_setup_floor 13.0
  }
  fast {
    # Hold inside a tile reads 4 to 6 ps worse in flat timing than alone,
    # and SLVT shortens clock-to-Q: 8 ps in hand (design review, DR-21)
    set tile_hold_margin 8
    # The recovered pair read 8 ps worse flat than the tile alone on the
    # standard grade, so the fast tile keeps 15 ps at SS, above the 13 ps
    # that the pair's 5 ps of flat setup asks
    set tile_setup_floor 15.0
  }
  default {
    error "GRADE is standard or fast, not '$grade'"
  }
}
