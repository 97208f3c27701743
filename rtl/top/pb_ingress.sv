// Write port: ready, port register, parity check and the slot count.
// The ready register sits at the pin and is computed from this port's own
// copies of the eligible snapshot, the turn bit and the count of handles owed.
// A beat taken in cycle 0 sits in the port register in cycle 1, where we check
// the parity of the stored words beside the pins. The data, each lane's
// parity and parity mismatch and the beat's framing bits go on to the write
// bus's strip registers, which build the lane meta bytes in cycle 2.
module pb_ingress #(
  parameter int NUM_BANKS   = 8,
  parameter int PORT        = 0,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 check_enable,
  input  logic                 scan_en,

  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic [551:0]         wr_data,

  input  logic [NUM_BANKS-1:0] bank_eligible,
  input  logic                 handle_popped,

  output logic                 taken,
  output logic [527:0]         beat,
  output logic [1:0]           beat_len,
  output logic                 write_event,
  output logic                 parity_event
);

  // Reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Eligible snapshot, the same flags that the steer registers
  logic [NUM_BANKS-1:0] eligible;
  logic [3:0]           eligible_count;
  logic                 four_eligible;
  logic                 three_eligible;

  always_ff @(posedge clk) begin
    eligible <= bank_eligible;
  end

  always_comb begin
    eligible_count = 4'd0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      eligible_count = eligible_count + {3'd0, eligible[bank]};
    end
  end

  assign four_eligible  = eligible_count >= 4'd4;
  assign three_eligible = eligible_count == 4'd3;

  // Handles owed to this port: the writes taken up to last cycle less the
  // handles taken up to last cycle, plus a write in this cycle if the port is
  // ready. The pops come registered from the handle ports at the far end of
  // the strip, so a pop in this cycle is not yet counted.
  logic [4:0] owed;
  logic [4:0] owed_next;
  logic       room;

  assign owed_next = owed + {4'd0, taken} - {4'd0, handle_popped};
  assign room      = owed_next + {4'd0, wr_ready} < 5'(QUEUE_DEPTH);

  // Ready register. With three eligible banks the ports take turns, port 0
  // while turn is clear. The ready falls with the first reset stage, a
  // cycle before the rest of the port, so that no beat is taken into a
  // port that is already in reset.
  logic turn;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed     <= 5'd0;
      turn     <= 1'b0;
      wr_ready <= 1'b0;
    end else begin
      owed     <= owed_next;
      turn     <= turn ^ three_eligible;
      wr_ready <= rst_n & room & (four_eligible | (three_eligible & (turn == 1'(PORT))));
    end
  end

  // Port register
  logic         port_load;
  logic         port_clk;
  logic [551:0] port_beat;

  assign port_load = wr_valid & wr_ready;

  pb_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_beat <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken <= 1'b0;
    end else begin
      taken <= port_load;
    end
  end

  // Beat fields
  logic [511:0] data;
  logic [31:0]  word_parity;
  logic         sop;
  logic         eop;
  logic [5:0]   mty;

  assign data        = port_beat[511:0];
  assign word_parity = port_beat[543:512];
  assign sop         = port_beat[544];
  assign eop         = port_beat[545];
  assign mty         = port_beat[551:546];

  // Slot count minus one, ceil((64 - mty) / 16) - 1 on an eop beat
  logic [1:0] len;

  assign len = eop ? ~mty[5:4] : 2'd3;

  // Parity check. Each level reduces neighbouring bits in pin order, words of
  // 16 bits first and then the eight words of a slot lane, so that the wide
  // part of the check stays beside the pins and only a few bits per lane
  // travel to the strip registers.
  logic [31:0] word_data_parity;
  logic [31:0] word_mismatch;
  logic [3:0]  lane_parity;
  logic [3:0]  lane_mismatch;
  logic [3:0]  lane_stored;
  logic        error;

  always_comb begin
    for (int word = 0; word < 32; word++) begin
      word_data_parity[word] = ^data[16*word +: 16];
      word_mismatch[word]    = word_data_parity[word] ^ word_parity[word];
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_parity[lane]   = ^word_data_parity[8*lane +: 8];
      lane_mismatch[lane] = |word_mismatch[8*lane +: 8];
      lane_stored[lane]   = lane <= int'(len);
    end
  end

  assign error = |(lane_mismatch & lane_stored);

  // To the strip registers: empty count, eop, sop, lane mismatches, lane
  // parities and data
  assign beat = {mty, eop, sop, lane_mismatch, lane_parity, data};

  // Slot count register for the handle return
  always_ff @(posedge clk) begin
    if (taken) begin
      beat_len <= len;
    end
  end

  // Counter events: a write beat in cycle 2, its parity error in cycle 3
  logic beat_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_error   <= 1'b0;
      write_event  <= 1'b0;
      parity_event <= 1'b0;
    end else begin
      beat_error   <= taken & error;
      write_event  <= taken;
      parity_event <= beat_error;
    end
  end

  a_owed_in_range: assert property (@(posedge clk) disable iff (!check_enable)
    owed <= 5'(QUEUE_DEPTH));

endmodule
