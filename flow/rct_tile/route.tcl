# Routing settings of the tile, after the shared ones

# Hold kept in hand by the ECO rounds (ps). With the shared 2 ps, sign-off read 0.5 ps of hold at FF
# on the tile's layout, too little for the flat timing of the assembly, where the top's own clock
# edge reaches the tile's clock pin.
set eco_hold_margin 5
