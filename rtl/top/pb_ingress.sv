// Write port: port register, then parity check, slot count and lane meta bytes.
// A beat taken in cycle 0 sits in the port register in cycle 1, where we check
// the parity of the stored words, work out the slot count from eop and mty and
// build the four lane meta bytes. The result is registered at the end of
// cycle 1 and drives the write bus in cycle 2.
module pb_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic         wr_ready,
  input  logic [551:0] wr_data,

  output logic         taken,
  output logic [511:0] beat_data,
  output logic [31:0]  beat_meta,
  output logic [1:0]   beat_len,
  output logic         parity_error
);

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
    if (!rst_n) begin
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

  // Parity of the stored words only
  logic [31:0] word_error;
  logic [31:0] word_stored;
  logic        error;

  always_comb begin
    for (int word = 0; word < 32; word++) begin
      word_error[word]  = ^{data[16*word +: 16], word_parity[word]};
      word_stored[word] = (word / 8) <= int'(len);
    end
  end

  assign error = |(word_error & word_stored);

  // Counted in cycle 1 with the beat, so this flag leaves unregistered
  assign parity_error = taken & error;

  // Lane meta bytes: occupied, first, last, bytes minus one, parity
  logic [3:0][3:0] lane_bytes;
  logic [31:0]      meta;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_bytes[lane] = (eop && lane == int'(len)) ? ~mty[3:0] : 4'hf;
      if (lane <= int'(len)) begin
        meta[8*lane +: 8] = {^data[128*lane +: 128] ^ error, lane_bytes[lane], eop, sop, 1'b1};
      end else begin
        meta[8*lane +: 8] = 8'h00;
      end
    end
  end

  // Write bus register
  logic beat_clk;

  pb_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (taken),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= data;
    beat_meta <= meta;
    beat_len  <= len;
  end

endmodule
