// ============================================================================
// census_clock_untraced.v : a flop clocked from a data input
// ============================================================================

module pfe(core_clk, scan_clk, scan_mode, strobe, data_in, data_out);
  input core_clk;
  input scan_clk;
  input scan_mode;
  input strobe;
  input data_in;
  output data_out;
  wire _000001_;
  \$_BUF_  _000002_ (
    .A(strobe),
    .Y(_000001_)
  );
  \$_DFFE_PP_  \u_unit.held$_DFFE_PP_  (
    .C(_000001_),
    .D(data_in),
    .E(scan_mode),
    .Q(\u_unit.held )
  );
  assign data_out = \u_unit.held ;
endmodule
