// Two write buses along the strip and a 2:1 select at each bank.
module pb_write_bus #(
  parameter int NUM_BANKS = 8
) (
  input  logic [1:0][NUM_BANKS-1:0]     write_select,
  input  logic [1:0][511:0]             beat_data,
  input  logic [1:0][31:0]              beat_meta,
  input  logic [1:0][1:0]               beat_len,

  output logic [NUM_BANKS-1:0]          bw_valid,
  output logic [NUM_BANKS-1:0][511:0]   bw_data,
  output logic [NUM_BANKS-1:0][31:0]    bw_meta,
  output logic [NUM_BANKS-1:0][1:0]     bw_len
);

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bw_valid[bank] = write_select[0][bank] | write_select[1][bank];
      bw_data[bank]  = write_select[1][bank] ? beat_data[1] : beat_data[0];
      bw_meta[bank]  = write_select[1][bank] ? beat_meta[1] : beat_meta[0];
      bw_len[bank]   = write_select[1][bank] ? beat_len[1]  : beat_len[0];
    end
  end

endmodule
