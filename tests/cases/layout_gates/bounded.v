// ----------------------------------------------------------------------------
// bounded.v : two registers, one input bounded by set_max_delay
// ----------------------------------------------------------------------------
module bounded (
  input  clk,
  input  free_in,
  input  bounded_in,
  output free_out,
  output bounded_out
);

  wire free_qn;
  wire bounded_qn;

  DFFHQNx1_ASAP7_75t_L free_reg (.CLK(clk), .D(free_in), .QN(free_qn));
  DFFHQNx1_ASAP7_75t_L bounded_reg (.CLK(clk), .D(bounded_in), .QN(bounded_qn));

  assign free_out    = free_qn;
  assign bounded_out = bounded_qn;

endmodule
