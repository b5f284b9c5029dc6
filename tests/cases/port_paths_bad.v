// A registered port beside a buffered feedthrough, which the port-to-port check must report
module port_paths_bad (
  input  clk,
  input  ready_in,
  input  data_in,
  output ready_out,
  output data_out
);
  wire ready_buffered;

  BUFx2_ASAP7_75t_R u_feedthrough (.A(ready_in), .Y(ready_buffered));
  INVx1_ASAP7_75t_R u_invert (.A(ready_buffered), .Y(ready_out));
  DFFHQNx1_ASAP7_75t_R u_data (.CLK(clk), .D(data_in), .QN(data_out));
endmodule
