// pb_top in shift mode, functional inputs held at 0

module scan_shift_top (
  input  logic        clk,
  input  logic        sens_clk,
  input  logic        rst_n,
  input  logic        sens_rst_n,
  input  logic        scan_en,
  input  logic [40:0] scan_in,
  output logic [40:0] scan_out
);

  pb_top top (
    .clk(clk),
    .rst_n(rst_n),
    .sens_clk(sens_clk),
    .sens_rst_n(sens_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wr0_valid(1'b0),
    .wr0_data(552'd0),
    .wr0_ready(),
    .wr1_valid(1'b0),
    .wr1_data(552'd0),
    .wr1_ready(),
    .hd0_ready(1'b0),
    .hd0_valid(),
    .hd0_handle(),
    .hd1_ready(1'b0),
    .hd1_valid(),
    .hd1_handle(),
    .rq0_valid(1'b0),
    .rq0_handle(32'd0),
    .rq0_ready(),
    .rq1_valid(1'b0),
    .rq1_handle(32'd0),
    .rq1_ready(),
    .rd0_valid(),
    .rd0_data(),
    .rd1_valid(),
    .rd1_data(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata()
  );

endmodule
