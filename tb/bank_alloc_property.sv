// Free low row while write entry 3 is closed, bound into bank_alloc for a formal proof
//
// A row is held only by an open entry or by live slots, and after a reset
// the first three rows that open go to entries 0 to 2. So while entry 3 has
// not opened, one of rows 0 to 6 is always free.
module bank_alloc_property (
  input logic         clk,
  input logic         reset_n,
  input logic         check_enable,
  input logic         scan_en,
  input logic         write_valid,
  input logic         read_valid,
  input logic [3:0]   entry_valid,
  input logic [255:0] row_free
);

  // Two reset edges from any start
  logic [1:0] reset_edges = 2'd0;

  always @(posedge clk) begin
    if (reset_edges != 2'd2)
      reset_edges <= reset_edges + 2'd1;
  end

  // The top never sends a write and a read to one bank in one cycle, and
  // scan_en is low in func. The design's own invariants stay off, so that
  // the proof is of this property alone.
  always @(*) begin
    if (reset_edges != 2'd2)
      assume (!reset_n);
    assume (!scan_en);
    assume (!check_enable);
    assume (!(write_valid && read_valid));
    if (reset_edges == 2'd2)
      assert (entry_valid[3] || |row_free[6:0]);
  end

endmodule

bind bank_alloc bank_alloc_property u_property (.*);
