# repair options of the router's own for the timing rounds: no rebuilt logic and no cell moves, so that
# only sizes and buffers change and unchanged cells keep their places
PNR_ECO_SETUP_ARGS = -skip_remap -skip_cell_moves
PNR_ECO_HOLD_ARGS = -skip_cell_moves
