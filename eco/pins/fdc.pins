# Pin order of fdc, revision B
# side layer ports; a bus stands for its bits from 0 upward.
# West and east run from south to north, north and south from west to east.
west Metal3 pix_in_valid pix_in_sos pix_in_eos pix_in_data
east Metal3 pix_out_valid pix_out_sos pix_out_eos pix_out_data
north Metal2 scan_in scan_en scan_mode pix_rst_n pix_clk met_clk met_rst_n scan_out
south Metal2 met_tvalid met_tlast met_tready met_tdata
