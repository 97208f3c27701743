// Handle build and the two handle queues.
// The bank choice of each write is registered here from the steer and travels
// with it to cycle 4, where it picks that bank's write result. The handle is
// pushed at the end of cycle 4 into the write port's queue, which is an output
// register (the head) and fifteen entries behind it, so the handle port is
// driven straight from a register. A push into an empty queue goes straight
// to the head and is offered in cycle 5.
//
// The queue never overflows because each write port counts the handles it
// owes and drops its ready in time. The pops for that count are registered
// here beside the handle ports.
module pb_handle_return #(
  parameter int NUM_BANKS   = 8,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_enable,

  input  logic [1:0][NUM_BANKS-1:0]     write_choice,
  input  logic [1:0][1:0]               beat_len,
  output logic [1:0]                    handle_popped,

  input  logic [NUM_BANKS-1:0]          ba_valid,
  input  logic [NUM_BANKS-1:0][7:0]     ba_row,
  input  logic [NUM_BANKS-1:0][2:0]     ba_slot,

  output logic                          hd0_valid,
  output logic [31:0]                   hd0_handle,
  input  logic                          hd0_ready,
  output logic                          hd1_valid,
  output logic [31:0]                   hd1_handle,
  input  logic                          hd1_ready
);

  typedef struct packed {
    logic [1:0] count;
    logic [2:0] slot;
    logic [7:0] row;
    logic [2:0] bank;
  } handle_t;

  // Reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Bank choice and length to cycle 4
  logic [1:0][NUM_BANKS-1:0] select_stage2;
  logic [1:0][NUM_BANKS-1:0] select_stage3;
  logic [1:0][NUM_BANKS-1:0] select_stage4;
  logic [1:0][1:0]           len_stage3;
  logic [1:0][1:0]           len_stage4;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_stage2 <= '0;
      select_stage3 <= '0;
      select_stage4 <= '0;
    end else begin
      select_stage2 <= write_choice;
      select_stage3 <= select_stage2;
      select_stage4 <= select_stage3;
    end
  end

  always_ff @(posedge clk) begin
    len_stage3 <= beat_len;
    len_stage4 <= len_stage3;
  end

  // Handle build in cycle 4
  logic [1:0]          push;
  handle_t [1:0]       push_handle;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      push[port]              = |select_stage4[port];
      push_handle[port]       = '0;
      push_handle[port].count = len_stage4[port];
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (select_stage4[port][bank]) begin
          push_handle[port].bank = push_handle[port].bank | 3'(bank);
          push_handle[port].row  = push_handle[port].row | ba_row[bank];
          push_handle[port].slot = push_handle[port].slot | ba_slot[bank];
        end
      end
    end
  end

  // Handle queues
  logic [1:0]    handle_ready;
  logic [1:0]    head_valid;
  handle_t [1:0] head;

  assign handle_ready = {hd1_ready, hd0_ready};
  assign hd0_valid    = head_valid[0];
  assign hd1_valid    = head_valid[1];
  assign hd0_handle   = {16'd0, head[0]};
  assign hd1_handle   = {16'd0, head[1]};

  for (genvar port = 0; port < 2; port++) begin : g_queue
    handle_t    entry [QUEUE_DEPTH-1];
    handle_t    next_entry;
    handle_t    head_entry;
    logic       head_entry_valid;
    logic [3:0] write_pointer;
    logic [3:0] read_pointer;
    logic [3:0] stored;
    logic       pop;
    logic       refill;
    logic       store;

    // Next state for a held head (index 0) and for a taken one (index 1),
    // both from registered state. hd_ready arrives late from outside and
    // at the east end of the strip, so it only picks between the two.
    logic [1:0]          free_if;
    logic [1:0]          refill_if;
    logic [1:0]          bypass_if;
    logic [1:0]          store_if;
    logic [1:0][3:0]     stored_if;
    logic [1:0][3:0]     write_pointer_if;
    logic [1:0][3:0]     read_pointer_if;
    handle_t [1:0]       head_entry_if;
    logic [1:0]          head_valid_if;
    logic [3:0]          write_pointer_step;
    logic [3:0]          read_pointer_step;

    assign write_pointer_step = (write_pointer == 4'(QUEUE_DEPTH - 2)) ? 4'd0 : write_pointer + 4'd1;
    assign read_pointer_step  = (read_pointer == 4'(QUEUE_DEPTH - 2)) ? 4'd0 : read_pointer + 4'd1;

    always_comb begin
      for (int taken = 0; taken < 2; taken++) begin
        free_if[taken]          = ~head_entry_valid | (taken == 1);
        refill_if[taken]        = free_if[taken] & (stored != 4'd0);
        bypass_if[taken]        = free_if[taken] & (stored == 4'd0) & push[port];
        store_if[taken]         = push[port] & ~bypass_if[taken];
        stored_if[taken]        = stored + {3'd0, store_if[taken]} - {3'd0, refill_if[taken]};
        write_pointer_if[taken] = store_if[taken] ? write_pointer_step : write_pointer;
        read_pointer_if[taken]  = refill_if[taken] ? read_pointer_step : read_pointer;
        head_entry_if[taken]    = refill_if[taken] ? next_entry : (bypass_if[taken] ? push_handle[port] : head_entry);
        head_valid_if[taken]    = free_if[taken] ? (refill_if[taken] | bypass_if[taken]) : head_entry_valid;
      end
    end

    assign pop    = head_entry_valid & handle_ready[port];
    assign refill = pop ? refill_if[1] : refill_if[0];
    assign store  = pop ? store_if[1] : store_if[0];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_entry_valid <= 1'b0;
        head_entry       <= '0;
        write_pointer    <= 4'd0;
        read_pointer     <= 4'd0;
        stored           <= 4'd0;
      end else begin
        head_entry    <= pop ? head_entry_if[1] : head_entry_if[0];
        write_pointer <= pop ? write_pointer_if[1] : write_pointer_if[0];
        read_pointer  <= pop ? read_pointer_if[1] : read_pointer_if[0];
        stored        <= pop ? stored_if[1] : stored_if[0];
        // The offered handle goes with the first reset stage, like the
        // readies, so none is offered while the banks free their rows.
        if (!rst_n) begin
          head_entry_valid <= 1'b0;
        end else begin
          head_entry_valid <= pop ? head_valid_if[1] : head_valid_if[0];
        end
      end
    end

    // Every push is written at the write pointer, which only moves on a store.
    // A bypassed push is written too, into a free entry, which keeps hd_ready
    // out of the entries' enables.
    always_ff @(posedge clk) begin
      for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
        if (push[port] && int'(write_pointer) == index) begin
          entry[index] <= push_handle[port];
        end
      end
    end

    always_comb begin
      next_entry = entry[0];
      for (int index = 1; index < QUEUE_DEPTH - 1; index++) begin
        if (int'(read_pointer) == index) begin
          next_entry = entry[index];
        end
      end
    end

    assign head_valid[port] = head_entry_valid;
    assign head[port]       = head_entry;

    // Pops for the write port's count of handles owed
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        handle_popped[port] <= 1'b0;
      end else begin
        handle_popped[port] <= pop;
      end
    end

    a_queue_no_overflow: assert property (@(posedge clk) disable iff (!check_enable)
      !(store && stored == 4'(QUEUE_DEPTH - 1) && !refill));
  end

  // Every write result belongs to a write the steer sent
  a_write_result_expected: assert property (@(posedge clk) disable iff (!check_enable)
    ba_valid == (select_stage4[0] | select_stage4[1]));

endmodule
