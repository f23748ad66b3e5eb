s/^    \.tap_mode_x    (mode_x_tap),$/    .tap_mode_x    (),/
/^  dlm_timebase u_timebase (/i\
  dlm_sync u_sync_mode_tap (\
    .clk  (tap_clk),\
    .rst_n(tap_rst_n),\
    .d    (mode_x_req),\
    .q    (mode_x_tap)\
  );\

