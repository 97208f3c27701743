// One link of a read port's AND-OR chain, placed at its bank.
// The link takes the word from the previous link of its chain, ORs in its own
// bank's beat when the read was for this port, and passes one word on. The
// read's bank select comes from the request bus in cycle 2 and is carried
// here to cycle 5, so the register that drives the link's AND gates sits
// beside them at the bank.
module pb_xbar_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_enable,

  input  logic         request,
  input  logic [553:0] bank_beat,
  input  logic [553:0] chain_in,

  output logic [553:0] chain_out,
  output logic         selected
);

  // Bank select to cycle 5
  logic select_stage3;
  logic select_stage4;
  logic select_stage5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_stage3 <= 1'b0;
      select_stage4 <= 1'b0;
      select_stage5 <= 1'b0;
    end else begin
      select_stage3 <= request;
      select_stage4 <= select_stage3;
      select_stage5 <= select_stage4;
    end
  end

  assign chain_out = chain_in | (select_stage5 ? bank_beat : '0);
  assign selected  = select_stage5;

  // A link adds its beat only to an empty word
  a_one_beat: assert property (@(posedge clk) disable iff (!check_enable)
    select_stage5 |-> chain_in == '0);

endmodule
