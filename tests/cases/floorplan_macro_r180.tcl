# Bad floorplan input: IB0 turned to R180, which lays its Metal4 supply pins on their side
set macro_roles {
  ib0 u_input_buffer.u_ib0.u_macro R180
  ib1 u_input_buffer.u_ib1.u_macro MX
  md  u_rate_predictor.u_md.u_macro MX
  ps0 u_packet_builder.u_ps0.u_macro MX
  ps1 u_packet_builder.u_ps1.u_macro MX
  hb  u_packet_builder.u_hb.u_macro R0
}
