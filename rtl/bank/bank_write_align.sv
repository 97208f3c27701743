// Write aligner: places the four slot lanes of a fragment on the slot columns
module bank_write_align (
  input  logic [511:0]      lane_data,
  input  logic [31:0]       lane_meta,
  input  logic [3:0]        shift,
  output logic [7:0][127:0] column_data,
  output logic [7:0][7:0]   column_meta
);

  // A fragment starts at slot s and never wraps, so column c takes lane
  // (c - s) mod 4. Only the start slot modulo 4 matters, and columns c and
  // c + 4 carry the same data because at most one of them is written.
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      column_data[column] = '0;
      column_meta[column] = '0;
      for (int rotation = 0; rotation < 4; rotation++) begin
        column_data[column] |= {128{shift[rotation]}} & lane_data[128 * ((column - rotation) & 3) +: 128];
        column_meta[column] |= {8{shift[rotation]}} & lane_meta[8 * ((column - rotation) & 3) +: 8];
      end
    end
  end

endmodule
