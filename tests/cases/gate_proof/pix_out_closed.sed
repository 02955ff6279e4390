# Drop the upstream valid from the output unit's clock enable
s/assign unit_active = out_valid | pix_out_valid/assign unit_active = pix_out_valid/
