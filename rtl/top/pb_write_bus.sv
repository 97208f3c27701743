// Two write buses along the strip and a tap at each bank.
module pb_write_bus #(
  parameter int NUM_BANKS = 8
) (
  input  logic                          clk,
  input  logic [NUM_BANKS-1:0]          bank_reset_n,
  input  logic                          check_enable,

  input  logic [1:0][NUM_BANKS-1:0]     write_choice,
  input  logic [1:0][511:0]             beat_data,
  input  logic [1:0][31:0]              beat_meta,
  input  logic [1:0][1:0]               beat_len,

  output logic [NUM_BANKS-1:0]          bw_valid,
  output logic [NUM_BANKS-1:0][511:0]   bw_data,
  output logic [NUM_BANKS-1:0][31:0]    bw_meta,
  output logic [NUM_BANKS-1:0][1:0]     bw_len
);

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_tap
    pb_write_tap u_tap (
      .clk          (clk),
      .rst_n        (bank_reset_n[bank]),
      .check_enable (check_enable),
      .choice       ({write_choice[1][bank], write_choice[0][bank]}),
      .bus_data     (beat_data),
      .bus_meta     (beat_meta),
      .bus_len      (beat_len),
      .bw_valid     (bw_valid[bank]),
      .bw_data      (bw_data[bank]),
      .bw_meta      (bw_meta[bank]),
      .bw_len       (bw_len[bank])
    );
  end

endmodule
