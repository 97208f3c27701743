// 2:1 select of the two write buses at one bank.
// The steer's choice for this bank is registered here at the end of cycle 1,
// so each bank has its own select register and the tree that drives the 546
// multiplexers of the bank's write port stays beside that bank.
module pb_write_tap (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check_enable,

  input  logic [1:0]       choice,
  input  logic [1:0][511:0] bus_data,
  input  logic [1:0][31:0]  bus_meta,
  input  logic [1:0][1:0]   bus_len,

  output logic             bw_valid,
  output logic [511:0]     bw_data,
  output logic [31:0]      bw_meta,
  output logic [1:0]       bw_len
);

  // Select register, one bit per write port
  logic [1:0] select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 2'b00;
    end else begin
      select <= choice;
    end
  end

  assign bw_valid = select[0] | select[1];
  assign bw_data  = select[1] ? bus_data[1] : bus_data[0];
  assign bw_meta  = select[1] ? bus_meta[1] : bus_meta[0];
  assign bw_len   = select[1] ? bus_len[1] : bus_len[0];

  a_one_port: assert property (@(posedge clk) disable iff (!check_enable)
    !(select[0] && select[1]));

endmodule
