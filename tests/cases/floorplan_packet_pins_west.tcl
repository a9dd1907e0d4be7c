# Bad floorplan input: the packet stream moved to the west edge, beside the coefficient stream
set pin_edges {
  west  {coef_valid coef_ready coef_data* coef_desc* coef_last pkt_valid pkt_ready pkt_data* pkt_last pkt_header pkt_bytes* pkt_restart}
  east  {}
  north {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
  south {clk rst_n test_mode scan_en scan_in* scan_out*}
}
