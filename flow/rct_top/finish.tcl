# Final stage of the top, beside the shared one

# slew kept in hand below the 320 ps limit at SS (ps)
set finish_slew_margin 30
