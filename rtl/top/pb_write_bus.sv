// Two write buses along the strip, their strip registers and a tap at each bank.
// Each port's beat (data, lane parities and mismatches from the port's parity
// check, framing) is loaded at the end of cycle 1 into two strip registers, a
// west copy for the lower half of the banks and an east copy for the upper
// half. In cycle 2 each copy builds its own lane meta bytes and slot count,
// and its half of the taps picks between the two ports' words, so no cycle
// carries a beat the whole length of the strip.
module pb_write_bus #(
  parameter int NUM_BANKS = 8
) (
  input  logic                          clk,
  input  logic [NUM_BANKS-1:0]          bank_reset_n,
  input  logic                          check_enable,
  input  logic                          scan_en,

  input  logic [1:0]                    write_taken,
  input  logic [1:0][527:0]             write_beat,
  input  logic [1:0][NUM_BANKS-1:0]     write_choice,

  output logic [NUM_BANKS-1:0]          bw_valid,
  output logic [NUM_BANKS-1:0][511:0]   bw_data,
  output logic [NUM_BANKS-1:0][31:0]    bw_meta,
  output logic [NUM_BANKS-1:0][1:0]     bw_len
);

  localparam int WEST_BANKS = NUM_BANKS / 2;

  // Beat fields as the port sends them
  localparam int PARITY   = 512;
  localparam int MISMATCH = 516;
  localparam int SOP      = 520;
  localparam int EOP      = 521;
  localparam int MTY      = 522;

  // Slot count minus one, ceil((64 - mty) / 16) - 1 on an eop beat
  function automatic logic [1:0] slot_count(logic [527:0] beat);
    return beat[EOP] ? ~beat[MTY+4 +: 2] : 2'd3;
  endfunction

  // Lane meta bytes: occupied, first, last, bytes minus one, parity. A lane's
  // parity is inverted when any stored lane of the beat failed its check.
  function automatic logic [31:0] lane_meta(logic [527:0] beat);
    logic [1:0]  len;
    logic [3:0]  lane_stored;
    logic        error;
    logic [3:0]  bytes;
    logic [31:0] meta;

    len = slot_count(beat);
    for (int lane = 0; lane < 4; lane++) begin
      lane_stored[lane] = lane <= int'(len);
    end
    error = |(beat[MISMATCH +: 4] & lane_stored);

    for (int lane = 0; lane < 4; lane++) begin
      bytes = (beat[EOP] && lane == int'(len)) ? ~beat[MTY +: 4] : 4'hf;
      if (lane_stored[lane]) begin
        meta[8*lane +: 8] = {beat[PARITY + lane] ^ error, bytes, beat[EOP], beat[SOP], 1'b1};
      end else begin
        meta[8*lane +: 8] = 8'h00;
      end
    end
    return meta;
  endfunction

  // Strip registers and the words they drive, west then east
  logic [1:0][1:0][511:0] side_data;
  logic [1:0][1:0][31:0]  side_meta;
  logic [1:0][1:0][1:0]   side_len;

  for (genvar port = 0; port < 2; port++) begin : g_strip
    logic         west_clk;
    logic         east_clk;
    logic [527:0] west_beat;
    logic [527:0] east_beat;

    pb_clock_gate u_west_gate (
      .clk       (clk),
      .enable    (write_taken[port]),
      .scan_en   (scan_en),
      .gated_clk (west_clk)
    );

    pb_clock_gate u_east_gate (
      .clk       (clk),
      .enable    (write_taken[port]),
      .scan_en   (scan_en),
      .gated_clk (east_clk)
    );

    always_ff @(posedge west_clk) begin
      west_beat <= write_beat[port];
    end

    always_ff @(posedge east_clk) begin
      east_beat <= write_beat[port];
    end

    assign side_data[0][port] = west_beat[511:0];
    assign side_meta[0][port] = lane_meta(west_beat);
    assign side_len[0][port]  = slot_count(west_beat);

    assign side_data[1][port] = east_beat[511:0];
    assign side_meta[1][port] = lane_meta(east_beat);
    assign side_len[1][port]  = slot_count(east_beat);
  end

  // Taps, each on the copies of its own half
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_tap
    localparam int SIDE = bank < WEST_BANKS ? 0 : 1;

    pb_write_tap u_tap (
      .clk          (clk),
      .rst_n        (bank_reset_n[bank]),
      .check_enable (check_enable),
      .choice       ({write_choice[1][bank], write_choice[0][bank]}),
      .bus_data     (side_data[SIDE]),
      .bus_meta     (side_meta[SIDE]),
      .bus_len      (side_len[SIDE]),
      .bw_valid     (bw_valid[bank]),
      .bw_data      (bw_data[bank]),
      .bw_meta      (bw_meta[bank]),
      .bw_len       (bw_len[bank])
    );
  end

endmodule
