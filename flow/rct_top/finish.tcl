# Final stage of the top, beside the shared one

# slew kept in hand below the 320 ps limit at SS (ps)
set finish_slew_margin 30

# super-low share to end under, with the setup slack that the threshold recovery keeps (ps at SS)
set finish_slvt_cap 0.22
set finish_slvt_margin 15
