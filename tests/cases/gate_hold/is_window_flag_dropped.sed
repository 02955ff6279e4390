# Drop the window flag from the input-side resampler's clock enable
s/| out_valid | flag_window;/| out_valid;/
