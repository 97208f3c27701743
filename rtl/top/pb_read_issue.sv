// Read request ports, same-bank hold and the request bus to the banks.
// Requests are taken into the port registers in cycle 0, and in cycle 1 each
// one is sent to its bank through a per-bank select register. When both
// requests of a cycle name one bank, port 0's goes and port 1's stays in its
// port register for one more cycle. Both readies are dropped for that cycle,
// decided from the bank fields at the pins, so the held request never meets a
// newer one.
module pb_read_issue #(
  parameter int NUM_BANKS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_enable,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          rq0_valid,
  input  logic [31:0]                   rq0_handle,
  output logic                          rq0_ready,
  input  logic                          rq1_valid,
  input  logic [31:0]                   rq1_handle,
  output logic                          rq1_ready,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [NUM_BANKS-1:0]          read_banks,
  output logic                          held_event,

  output logic [1:0]                    issue_valid,
  output logic [1:0][2:0]               issue_bank,
  output logic [NUM_BANKS-1:0][1:0]     issue_select,

  output logic [NUM_BANKS-1:0]          br_valid,
  output logic [NUM_BANKS-1:0][7:0]     br_row,
  output logic [NUM_BANKS-1:0][2:0]     br_slot,
  output logic [NUM_BANKS-1:0][1:0]     br_len
);

  // Handle bits 31:16 are reserved and ignored on requests
  typedef struct packed {
    logic [1:0] len;
    logic [2:0] slot;
    logic [7:0] row;
    logic [2:0] bank;
  } request_t;

  // Reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Port registers and readies. Each ready pin has its own register, and the
  // pair flag a third copy for the issue, so that the compare of the bank
  // fields at the pins only drives registers beside them.
  logic       take0;
  logic       take1;
  logic       same_bank;
  logic       same_bank_pair;
  logic [1:0] port_ready;
  logic       pair;
  logic       port0_valid;
  logic       port1_valid;
  request_t   port0;
  request_t   port1;

  assign take0          = rq0_valid & port_ready[0];
  assign take1          = rq1_valid & port_ready[1];
  assign same_bank      = rq0_handle[2:0] == rq1_handle[2:0];
  assign same_bank_pair = take0 & take1 & same_bank;
  assign rq0_ready      = port_ready[0];
  assign rq1_ready      = port_ready[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_ready  <= 2'b00;
      pair        <= 1'b0;
      port0_valid <= 1'b0;
      port1_valid <= 1'b0;
    end else begin
      port_ready  <= {2{rst_n & ~same_bank_pair}};
      pair        <= same_bank_pair;
      port0_valid <= take0;
      if (!pair) begin
        port1_valid <= take1;
      end
    end
  end

  always_ff @(posedge clk) begin
    port0 <= rq0_handle[15:0];
    if (!pair) begin
      port1 <= rq1_handle[15:0];
    end
  end

  // Held request event, counted in cycle 2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_event <= 1'b0;
    end else begin
      held_event <= pair;
    end
  end

  // Issue in cycle 1, port 1 waits while it pairs with port 0
  logic [1:0] go;

  assign go[0] = port0_valid;
  assign go[1] = port1_valid & ~pair;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      read_banks[bank] = (port0_valid && int'(port0.bank) == bank) || (port1_valid && int'(port1.bank) == bank);
    end
  end

  // Request bus registers
  request_t [1:0] issue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid  <= 2'b00;
      issue_select <= '0;
    end else begin
      issue_valid <= go;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        issue_select[bank][0] <= go[0] && int'(port0.bank) == bank;
        issue_select[bank][1] <= go[1] && int'(port1.bank) == bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    issue[0] <= port0;
    issue[1] <= port1;
  end

  assign issue_bank[0] = issue[0].bank;
  assign issue_bank[1] = issue[1].bank;

  // Request bus, a 2:1 select at each bank
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      br_valid[bank] = issue_select[bank][0] | issue_select[bank][1];
      br_row[bank]   = issue_select[bank][1] ? issue[1].row  : issue[0].row;
      br_slot[bank]  = issue_select[bank][1] ? issue[1].slot : issue[0].slot;
      br_len[bank]   = issue_select[bank][1] ? issue[1].len  : issue[0].len;
    end
  end

  // Invariants
  a_pair_stops_requests: assert property (@(posedge clk) disable iff (!check_enable)
    pair -> !take0 && !take1);

  a_held_alone: assert property (@(posedge clk) disable iff (!check_enable)
    held_event -> port1_valid && !port0_valid && !pair);

  logic [NUM_BANKS-1:0] both_ports;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      both_ports[bank] = &issue_select[bank];
    end
  end

  // The readies fall with the first reset stage, one cycle ahead of the
  // rest of the read issue, like the write readies.
  a_readies_equal: assert property (@(posedge clk) disable iff (!check_enable)
    port_ready[0] == port_ready[1]);

  a_one_port_per_bank: assert property (@(posedge clk) disable iff (!check_enable)
    both_ports == '0);

endmodule
