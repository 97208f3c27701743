// Read rotator and beat rebuild.
// The SRAM words of the fragment's columns are rotated down to lanes 0 to
// count, and the unused lanes are zero. Word parities and each slot's parity
// check are computed per column straight from the SRAM outputs, in parallel
// with the rotation, and a slot whose stored parity does not match gets its
// eight word parities inverted. A read that found a slot not live returns
// the bad-handle beat, with data and flags zero and every parity bit set.
module bank_read_rotate (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  // read in cycle 3
  input  logic                read_valid,
  input  logic                read_good,
  input  logic [2:0]          read_slot,
  input  logic [1:0]          read_len,
  // SRAM outputs in cycle 4
  input  logic [7:0][127:0]   column_data,
  input  logic [63:0]         meta_word,
  // bank output register
  output logic                beat_valid,
  output logic [551:0]        beat_data,
  output logic                beat_parity_error,
  output logic                beat_bad_handle
);

  // Cycle 3 decode
  logic [7:0] first_column;
  logic [7:0] last_column;
  logic [3:1] lane_used;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      first_column[column] = read_valid & (read_slot == 3'(column));
      last_column[column]  = read_valid & (4'(read_slot) + 4'(read_len) == 4'(column));
    end
    for (int lane = 1; lane < 4; lane++) begin
      lane_used[lane] = read_len >= 2'(lane);
    end
  end

  // Cycle 4 registers. The live check ends late in cycle 3, so only its
  // result is registered and the decodes are qualified with it here.
  logic       stage_valid;
  logic       stage_good;
  logic [7:0] stage_first;
  logic [7:0] stage_last;
  logic [3:1] stage_lanes;
  logic [1:0] stage_len;
  logic [7:0] good_first;
  logic [3:0] lane_enable;
  logic       stage_bad;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_good    <= read_good;
    stage_first   <= first_column;
    stage_last    <= last_column;
    stage_lanes   <= lane_used;
    stage_len     <= read_len;
  end

  assign good_first  = stage_first & {8{stage_good}};
  assign lane_enable = {stage_lanes, 1'b1};
  assign stage_bad   = stage_valid & ~stage_good;

  // Parity per column
  logic [7:0][7:0] word_parity;
  logic [7:0]      mismatch;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      for (int word = 0; word < 8; word++) begin
        word_parity[column][word] = ^column_data[column][16 * word +: 16];
      end
      mismatch[column] = ^word_parity[column] ^ meta_word[8 * column + 7];
    end
  end

  // Rotation to lanes
  logic [3:0][127:0] lane_data;
  logic [3:0][7:0]   lane_parity;
  logic [3:0]        lane_mismatch;

  always_comb begin
    logic select;
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane]     = '0;
      lane_parity[lane]   = '0;
      lane_mismatch[lane] = 1'b0;
      for (int slot = 0; slot < 8 - lane; slot++) begin
        select = good_first[slot] & lane_enable[lane];
        lane_data[lane]     |= {128{select}} & column_data[slot + lane];
        lane_parity[lane]   |= {8{select}} & word_parity[slot + lane];
        lane_mismatch[lane] |= select & mismatch[slot + lane];
      end
    end
  end

  // Beat rebuild
  logic         first;
  logic         last;
  logic [3:0]   last_bytes;
  logic [5:0]   empty_bytes;
  logic [551:0] beat;

  always_comb begin
    first      = 1'b0;
    last       = 1'b0;
    last_bytes = '0;
    for (int column = 0; column < 8; column++) begin
      first      |= good_first[column] & meta_word[8 * column + 1];
      last       |= good_first[column] & meta_word[8 * column + 2];
      last_bytes |= {4{stage_last[column]}} & meta_word[8 * column + 3 +: 4];
    end
  end

  // An eop beat of n bytes ends in slot len with last_bytes + 1 bytes, so
  // n = 16 * len + last_bytes + 1 and the empty count 64 - n is the 6-bit
  // complement of {len, last_bytes}.
  assign empty_bytes = {6{last}} & ~{stage_len, last_bytes};

  always_comb begin
    beat[511:0] = lane_data;
    for (int lane = 0; lane < 4; lane++) begin
      beat[512 + 8 * lane +: 8] = (lane_parity[lane] ^ {8{lane_mismatch[lane]}}) | {8{stage_bad}};
    end
    beat[544]     = first;
    beat[545]     = last;
    beat[551:546] = empty_bytes;
  end

  // Bank output register
  logic beat_clk;

  pb_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid        <= 1'b0;
      beat_parity_error <= 1'b0;
      beat_bad_handle   <= 1'b0;
    end else begin
      beat_valid        <= stage_valid;
      beat_parity_error <= |lane_mismatch;
      beat_bad_handle   <= stage_bad;
    end
  end

endmodule
