// pb_bank in shift mode, functional inputs held at 0

module scan_shift_bank (
  input  logic       clk,
  input  logic       sens_clk,
  input  logic       rst_n,
  input  logic       sens_rst_n,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  pb_bank bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bw_valid(1'b0),
    .bw_data(512'd0),
    .bw_meta(32'd0),
    .bw_len(2'd0),
    .br_valid(1'b0),
    .br_row(8'd0),
    .br_slot(3'd0),
    .br_len(2'd0),
    .ba_valid(),
    .ba_row(),
    .ba_slot(),
    .bd_valid(),
    .bd_data(),
    .bd_bad_handle(),
    .bd_parity_error(),
    .bs_eligible(),
    .bs_free_rows()
  );

endmodule
