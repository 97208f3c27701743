// Read crossbar from the banks to the two read ports.
// Each read port collects its beats over two AND-OR chains, one from the banks
// west of its pins and one from those east of them. Every link of a chain is a
// pb_xbar_link at its bank, which passes one word on toward the port, and each
// chain ends in its own register beside the port (cycle 5). The read port
// register ORs the two halves (cycle 6), so every bank's beat passes exactly
// one crossbar register.
//
// A gated register here must go back to zero after its beat, because the read
// port ORs the halves. Its enable therefore stays on for one cycle after each
// load, and the flag that does this resets to one so that the registers are
// cleared during reset.
module pb_egress_xbar #(
  parameter int NUM_BANKS = 8,
  parameter int RD0_SPLIT = (3 * NUM_BANKS + 4) / 8,
  parameter int RD1_SPLIT = (3 * NUM_BANKS + 2) / 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [NUM_BANKS-1:0]          bank_reset_n,
  input  logic                          check_enable,
  input  logic                          link_check_enable,
  input  logic                          scan_en,

  input  logic [1:0]                    issue_valid,
  input  logic [1:0][2:0]               issue_bank,
  input  logic [NUM_BANKS-1:0][1:0]     issue_select,

  input  logic [NUM_BANKS-1:0]          bd_valid,
  input  logic [NUM_BANKS-1:0][551:0]   bd_data,
  input  logic [NUM_BANKS-1:0]          bd_parity_error,
  input  logic [NUM_BANKS-1:0]          bd_bad_handle,

  output logic                          rd0_valid,
  output logic [551:0]                  rd0_data,
  output logic                          rd1_valid,
  output logic [551:0]                  rd1_data,
  output logic [1:0]                    read_beat_event,
  output logic [1:0]                    read_parity_event,
  output logic [1:0]                    read_bad_handle_event
);

  typedef struct packed {
    logic         bad_handle;
    logic         parity_error;
    logic [551:0] data;
  } beat_t;

  // Bad-handle beat: data, sop, eop and mty zero, every parity bit set
  localparam beat_t ABSENT_BEAT = '{bad_handle: 1'b1, parity_error: 1'b0, data: {8'd0, 32'hffff_ffff, 512'd0}};

  // Bank beats with their flags
  beat_t [NUM_BANKS-1:0] bank_beat;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_beat[bank] = {bd_bad_handle[bank], bd_parity_error[bank], bd_data[bank]};
    end
  end

  // One read port per generate block
  logic [1:0][NUM_BANKS-1:0] link_selected;
  logic [1:0]                port_valid;
  beat_t [1:0]               port_beat;

  for (genvar port = 0; port < 2; port++) begin : g_port
    localparam int EAST_FIRST = (port == 0) ? RD0_SPLIT : RD1_SPLIT;

    // Reset registers of the two halves and the read port
    logic west_reset_n;
    logic east_reset_n;
    logic out_reset_n;

    always_ff @(posedge clk) begin
      west_reset_n <= rst_n;
      east_reset_n <= rst_n;
      out_reset_n  <= rst_n;
    end

    // Chains, the west one running east from bank 0 and the east one running
    // west from the last bank, each toward the port
    beat_t [NUM_BANKS-1:0] link_out;

    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_link
      beat_t link_in;

      if (bank == 0 || bank == NUM_BANKS - 1) begin : g_chain_start
        assign link_in = '0;
      end else if (bank < EAST_FIRST) begin : g_west
        assign link_in = link_out[bank - 1];
      end else begin : g_east
        assign link_in = link_out[bank + 1];
      end

      pb_xbar_link u_link (
        .clk          (clk),
        .rst_n        (bank_reset_n[bank]),
        .check_enable (link_check_enable),
        .request      (issue_select[bank][port]),
        .bank_beat    (bank_beat[bank]),
        .chain_in     (link_in),
        .chain_out    (link_out[bank]),
        .selected     (link_selected[port][bank])
      );
    end

    // Valid and half of each read to cycle 6
    logic [3:0] valid_stage;
    logic [2:0] east_stage;

    always_ff @(posedge clk) begin
      if (!out_reset_n) begin
        valid_stage <= 4'd0;
      end else begin
        valid_stage <= {valid_stage[2:0], issue_valid[port]};
      end
    end

    always_ff @(posedge clk) begin
      east_stage <= {east_stage[1:0], int'(issue_bank[port]) >= EAST_FIRST};
    end

    // A request for a bank that the build lacks reaches no bank, so its
    // bad-handle beat is made here, in step with the valid
    logic absent;

    if (NUM_BANKS < 8) begin : g_absent
      logic [3:0] absent_stage;

      always_ff @(posedge clk) begin
        if (!out_reset_n) begin
          absent_stage <= 4'd0;
        end else begin
          absent_stage <= {absent_stage[2:0], issue_valid[port] && int'(issue_bank[port]) >= NUM_BANKS};
        end
      end

      assign absent = absent_stage[3];
    end else begin : g_present
      assign absent = 1'b0;
    end

    // Crossbar registers
    logic  west_load;
    logic  east_load;
    logic  west_flush;
    logic  east_flush;
    logic  west_clk;
    logic  east_clk;
    beat_t west_beat;
    beat_t east_beat;

    assign west_load = valid_stage[2] & ~east_stage[2];
    assign east_load = valid_stage[2] & east_stage[2];

    always_ff @(posedge clk) begin
      if (!west_reset_n) begin
        west_flush <= 1'b1;
      end else begin
        west_flush <= west_load;
      end
    end

    always_ff @(posedge clk) begin
      if (!east_reset_n) begin
        east_flush <= 1'b1;
      end else begin
        east_flush <= east_load;
      end
    end

    pb_clock_gate u_west_gate (
      .clk       (clk),
      .enable    (west_load | west_flush),
      .scan_en   (scan_en),
      .gated_clk (west_clk)
    );

    pb_clock_gate u_east_gate (
      .clk       (clk),
      .enable    (east_load | east_flush),
      .scan_en   (scan_en),
      .gated_clk (east_clk)
    );

    always_ff @(posedge west_clk) begin
      west_beat <= link_out[EAST_FIRST - 1];
    end

    always_ff @(posedge east_clk) begin
      east_beat <= link_out[EAST_FIRST];
    end

    // Read port register
    logic  out_flush;
    logic  out_clk;
    logic  out_valid;
    beat_t out_beat;

    always_ff @(posedge clk) begin
      if (!out_reset_n) begin
        out_flush <= 1'b1;
        out_valid <= 1'b0;
      end else begin
        out_flush <= valid_stage[3];
        out_valid <= valid_stage[3];
      end
    end

    pb_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (valid_stage[3] | out_flush),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_beat <= west_beat | east_beat | (absent ? ABSENT_BEAT : '0);
    end

    // Counter events, registered beside the port and counted a cycle after
    // the beat is on it
    always_ff @(posedge clk) begin
      if (!out_reset_n) begin
        read_beat_event[port]       <= 1'b0;
        read_parity_event[port]     <= 1'b0;
        read_bad_handle_event[port] <= 1'b0;
      end else begin
        read_beat_event[port]       <= out_valid;
        read_parity_event[port]     <= out_beat.parity_error;
        read_bad_handle_event[port] <= out_beat.bad_handle;
      end
    end

    assign port_valid[port] = out_valid;
    assign port_beat[port]  = out_beat;

    // At most one beat on each chain
    a_west_one_beat: assert property (@(posedge clk) disable iff (!check_enable)
      $onehot0(link_selected[port][EAST_FIRST-1:0]));

    a_east_one_beat: assert property (@(posedge clk) disable iff (!check_enable)
      $onehot0(link_selected[port][NUM_BANKS-1:EAST_FIRST]));
  end

  assign rd0_valid = port_valid[0];
  assign rd0_data  = port_beat[0].data;
  assign rd1_valid = port_valid[1];
  assign rd1_data  = port_beat[1].data;

  // Invariants
  a_beat_expected: assert property (@(posedge clk) disable iff (!check_enable)
    bd_valid == (link_selected[0] | link_selected[1]));

  a_beat_one_port: assert property (@(posedge clk) disable iff (!check_enable)
    (link_selected[0] & link_selected[1]) == '0);

endmodule
