// Row allocator.
// Every row keeps an 8-bit mask of its live slots, the slots of fragments not
// yet read, and up to four open rows take new fragments at their tails. A
// write goes to the open row with the least room that still fits it, or else
// opens the free row that was found a cycle earlier. A read must find all its
// slots live and clears them, and a row whose mask becomes zero is freed
// unless it is still open.
module bank_alloc (
  input  logic       clk,
  input  logic       reset_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       check_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       scan_en,
  input  logic       write_valid,
  input  logic [1:0] write_len,
  input  logic       read_valid,
  input  logic [7:0] read_row,
  input  logic       read_fits,
  input  logic [7:0] read_columns,
  output logic [3:0] write_fit,
  output logic [3:0] write_entry,
  output logic [3:0] write_shift,
  output logic [7:0] write_columns,
  output logic [7:0] access_row,
  output logic       read_good,
  output logic       result_valid,
  output logic [7:0] result_row,
  output logic [2:0] result_slot,
  output logic [8:0] free_rows,
  output logic       eligible
);

  // Open entries
  logic [3:0]      entry_valid;
  logic [3:0][7:0] entry_row;
  logic [3:0][3:0] entry_tail;
  logic [3:0][7:0] entry_live;

  // Live-slot masks and free row
  logic [255:0][7:0] row_live;
  logic [7:0]        free_row;

  // Fit and rank
  logic [3:0]      fits;
  logic [3:0][3:0] beats;
  logic [3:0]      choice;
  logic [3:0]      lowest_invalid;
  logic [3:0]      largest;
  logic [3:0]      victim;
  logic [3:0]      lane_mask;

  assign lane_mask = 4'((5'b00010 << write_len) - 5'd1);

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      fits[entry] = write_valid & entry_valid[entry] & (entry_tail[entry] + 4'(write_len) <= 4'd7);
    end
    for (int entry = 0; entry < 4; entry++) begin
      for (int other = 0; other < 4; other++) begin
        if (entry < other) begin
          beats[entry][other] = entry_tail[entry] >= entry_tail[other];
        end else if (entry > other) begin
          beats[entry][other] = entry_tail[entry] > entry_tail[other];
        end else begin
          beats[entry][other] = 1'b1;
        end
      end
    end
    for (int entry = 0; entry < 4; entry++) begin
      choice[entry]         = fits[entry];
      largest[entry]        = 1'b1;
      lowest_invalid[entry] = ~entry_valid[entry];
      for (int other = 0; other < 4; other++) begin
        choice[entry]  &= ~fits[other] | beats[entry][other];
        largest[entry] &= beats[entry][other];
        if (other < entry) begin
          lowest_invalid[entry] &= entry_valid[other];
        end
      end
    end
  end

  assign victim = &entry_valid ? largest : lowest_invalid;

  // Placement
  logic       write_open;
  logic [2:0] write_slot;
  logic [7:0] write_row;
  logic [7:0] base_live;

  assign write_open  = write_valid & ~|fits;
  assign write_fit   = choice;
  assign write_entry = choice | ({4{write_open}} & victim);

  always_comb begin
    write_slot    = '0;
    write_row     = {8{write_open}} & free_row;
    write_shift   = {3'b000, write_open};
    write_columns = {4'b0000, {4{write_open}} & lane_mask};
    base_live     = '0;
    for (int entry = 0; entry < 4; entry++) begin
      write_slot    |= {3{choice[entry]}} & entry_tail[entry][2:0];
      write_row     |= {8{choice[entry]}} & entry_row[entry];
      write_shift   |= {4{choice[entry]}} & (4'b0001 << entry_tail[entry][1:0]);
      write_columns |= {8{choice[entry]}} & (8'(lane_mask) << entry_tail[entry][2:0]);
      base_live     |= {8{choice[entry]}} & entry_live[entry];
    end
  end

  // The top never sends a read and a write to one bank in one cycle, and
  // write_row is zero without a write, so an OR selects the SRAM row.
  assign access_row = write_row | ({8{read_valid}} & read_row);

  // Read check
  logic [7:0] read_live;
  logic [7:0] read_remaining;
  logic       read_held;
  logic       read_frees;
  logic [3:0] read_entry;

  assign read_live      = row_live[read_row];
  // A handle whose fragment would wrap past slot 7 was never issued
  assign read_good      = read_valid & read_fits & ((read_live & read_columns) == read_columns);
  assign read_remaining = read_live & ~read_columns;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      read_entry[entry] = entry_valid[entry] & (entry_row[entry] == read_row);
    end
  end

  // A good read that leaves no slot live finds the mask equal to its columns
  assign read_held  = |read_entry;
  assign read_frees = read_valid & read_fits & ~read_held & (read_live == read_columns);

  // Closing
  logic [7:0] victim_live;
  logic       close_frees;

  always_comb begin
    victim_live = '0;
    for (int entry = 0; entry < 4; entry++) begin
      victim_live |= {8{victim[entry]}} & entry_live[entry];
    end
  end

  assign close_frees = write_open & &entry_valid & ~|victim_live;

  // Entry update
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid | write_entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (write_entry[entry]) begin
        entry_tail[entry] <= (write_open ? 4'd0 : entry_tail[entry]) + 4'(write_len) + 4'd1;
        entry_live[entry] <= base_live | write_columns;
        if (write_open) begin
          entry_row[entry] <= free_row;
        end
      end else if (read_good & read_entry[entry]) begin
        entry_live[entry] <= read_remaining;
      end
    end
  end

  // Live-slot masks. At most one row changes in a cycle, so all rows share
  // one next-value bus and only the accessed row's clock gate opens.
  logic [255:0] access_select;
  logic [7:0]   live_next;

  assign access_select = {256{write_valid | read_valid}} & (256'(1) << access_row);

  always_comb begin
    if (!reset_n) begin
      live_next = '0;
    end else if (write_valid) begin
      live_next = base_live | write_columns;
    end else begin
      live_next = read_live & ~({8{read_good}} & read_columns);
    end
  end

  for (genvar row = 0; row < 256; row++) begin : g_row
    logic       row_clk;
    logic [7:0] live;

    pb_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (~reset_n | access_select[row]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      live <= live_next;
    end

    assign row_live[row] = live;
  end

  // Free rows: mask zero and held by no open entry
  logic [255:0] row_held;
  logic [255:0] row_free;

  always_comb begin
    row_held = '0;
    for (int entry = 0; entry < 4; entry++) begin
      row_held |= {256{entry_valid[entry]}} & (256'(1) << entry_row[entry]);
    end
    for (int row = 0; row < 256; row++) begin
      row_free[row] = ~row_held[row] & ~|row_live[row];
    end
  end

  // Lowest free row, found a cycle ahead in groups of 16
  logic [15:0]      group_free;
  logic [15:0]      group_first;
  logic [15:0][3:0] group_lowest;
  logic [7:0]       lowest_free;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_free[group]   = |row_free[16 * group +: 16];
      group_lowest[group] = '0;
      for (int index = 15; index >= 0; index--) begin
        if (row_free[16 * group + index]) begin
          group_lowest[group] = 4'(index);
        end
      end
    end
    lowest_free = '0;
    for (int group = 0; group < 16; group++) begin
      group_first[group] = group_free[group];
      for (int lower = 0; lower < group; lower++) begin
        group_first[group] &= ~group_free[lower];
      end
      lowest_free |= {8{group_first[group]}} & {4'(group), group_lowest[group]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_row <= '0;
    end else begin
      free_row <= lowest_free;
    end
  end

  // Free-row count and eligible flag, with the compares taken off the late read check
  logic [8:0] free_next;
  logic       eligible_next;

  always_comb begin
    if (read_frees) begin
      free_next     = free_rows + 9'd1;
      eligible_next = free_rows >= 9'd3;
    end else if (write_open & ~close_frees) begin
      free_next     = free_rows - 9'd1;
      eligible_next = free_rows >= 9'd5;
    end else begin
      free_next     = free_rows;
      eligible_next = free_rows >= 9'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_rows <= 9'd256;
      eligible  <= 1'b1;
    end else begin
      free_rows <= free_next;
      eligible  <= eligible_next;
    end
  end

  // Write result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_row  <= write_row;
    result_slot <= write_slot;
  end

  // Invariants. The registered reset is itself unknown at the first edges,
  // so the checks also wait for the reset port.
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(write_valid && read_valid));
      assert (!write_open || row_free[free_row]);
      assert (free_rows == 9'($countones(row_free)));
      for (int entry = 0; entry < 4; entry++) begin
        assert (!entry_valid[entry] || entry_live[entry] == row_live[entry_row[entry]]);
        for (int other = 0; other < entry; other++) begin
          assert (!entry_valid[entry] || !entry_valid[other] || entry_row[entry] != entry_row[other]);
        end
      end
    end
  end

endmodule
