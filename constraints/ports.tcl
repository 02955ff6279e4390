# Port groups

# Pixel crossbar, south edge
set pixel_inputs [get_ports {pix_in_data[*] pix_in_valid pix_in_eol pix_in_eos pix_out_ready}]
set pixel_outputs [get_ports {pix_out_data[*] pix_out_valid pix_out_eol pix_out_eos pix_in_ready}]

# Interferometer and correlation streams
set measurement_inputs [get_ports {ifm_data[*] ifm_valid cor_data[*] cor_valid}]
set measurement_outputs [get_ports {ifm_ready cor_ready}]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
