// Bank choice for each write beat.
// Every cycle we register the banks' eligible flags as a snapshot. Each write
// port computes its ready from its own copy of the same snapshot, and this
// copy travels along with the beats it let in, so that in cycle 1 the steer
// chooses from exactly the banks the readies counted. The choice takes two
// different eligible banks that no read of cycle 1 uses, preferring the banks
// with more free rows. It leaves unregistered, to the select register of each
// bank's write tap and to the handle return.
//
// The free-row ranking is a pairwise comparison matrix built from registered
// free-row counts and registered again, so in cycle 1 the steer only masks the
// matrix with the allowed banks. It lags the banks by two cycles, which is fine
// for a preference. Ties go to the lower bank number.
module pb_steer #(
  parameter int NUM_BANKS = 8
) (
  input  logic                          clk,
  input  logic                          check_enable,

  input  logic [NUM_BANKS-1:0]          bank_eligible,
  input  logic [NUM_BANKS-1:0][8:0]     bank_free_rows,
  input  logic [1:0]                    write_taken,
  input  logic [NUM_BANKS-1:0]          read_banks,

  output logic [1:0][NUM_BANKS-1:0]     write_choice,
  output logic [NUM_BANKS-1:0]          eligible,
  output logic [NUM_BANKS-1:0][8:0]     free_rows
);

  // Snapshot of the eligible flags
  logic [NUM_BANKS-1:0] snapshot_take;
  logic [NUM_BANKS-1:0] snapshot_steer;

  always_ff @(posedge clk) begin
    eligible       <= bank_eligible;
    snapshot_take  <= eligible;
    snapshot_steer <= snapshot_take;
  end

  // Free-row ranking, one bit per pair of banks, set when the lower-numbered
  // bank of the pair ranks first
  localparam int PAIRS = NUM_BANKS * (NUM_BANKS - 1) / 2;

  function automatic int pair(input int low, input int high);
    return low * NUM_BANKS - low * (low + 1) / 2 + high - low - 1;
  endfunction

  logic [PAIRS-1:0] lower_ahead;

  always_ff @(posedge clk) begin
    free_rows <= bank_free_rows;
  end

  always_ff @(posedge clk) begin
    for (int low = 0; low < NUM_BANKS; low++) begin
      for (int high = low + 1; high < NUM_BANKS; high++) begin
        lower_ahead[pair(low, high)] <= free_rows[low] >= free_rows[high];
      end
    end
  end

  // Bank choice in cycle 1
  logic [NUM_BANKS-1:0]                allowed;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] rivals;
  logic [NUM_BANKS-1:0]                first_choice;
  logic [NUM_BANKS-1:0]                second_choice;

  function automatic logic exactly_one(input logic [NUM_BANKS-1:0] bits);
    logic seen;
    logic twice;
    seen  = 1'b0;
    twice = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      twice = twice | (seen & bits[bank]);
      seen  = seen | bits[bank];
    end
    return seen & ~twice;
  endfunction

  assign allowed = snapshot_steer & ~read_banks;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int other = 0; other < NUM_BANKS; other++) begin
        if (other < bank) begin
          rivals[bank][other] = allowed[other] & lower_ahead[pair(other, bank)];
        end else if (other > bank) begin
          rivals[bank][other] = allowed[other] & ~lower_ahead[pair(bank, other)];
        end else begin
          rivals[bank][other] = 1'b0;
        end
      end
      first_choice[bank]  = allowed[bank] & ~|rivals[bank];
      second_choice[bank] = allowed[bank] & exactly_one(rivals[bank]);
    end
  end

  assign write_choice[0] = write_taken[0] ? first_choice : '0;
  assign write_choice[1] = write_taken[1] ? (write_taken[0] ? second_choice : first_choice) : '0;

  // Invariants
  a_write_eligible: assert property (@(posedge clk) disable iff (!check_enable)
    ((write_choice[0] | write_choice[1]) & ~snapshot_steer) == '0);

  a_write_not_read: assert property (@(posedge clk) disable iff (!check_enable)
    ((write_choice[0] | write_choice[1]) & read_banks) == '0);

  a_write_banks_differ: assert property (@(posedge clk) disable iff (!check_enable)
    (write_choice[0] & write_choice[1]) == '0);

  a_write_has_bank: assert property (@(posedge clk) disable iff (!check_enable)
    (write_taken[0] -> write_choice[0] != '0) && (write_taken[1] -> write_choice[1] != '0));

endmodule
