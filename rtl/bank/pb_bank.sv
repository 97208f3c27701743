// Bank partition of the packet buffer
module pb_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         bw_valid,
  input  logic [511:0] bw_data,
  input  logic [31:0]  bw_meta,
  input  logic [1:0]   bw_len,
  output logic         ba_valid,
  output logic [7:0]   ba_row,
  output logic [2:0]   ba_slot,
  input  logic         br_valid,
  input  logic [7:0]   br_row,
  input  logic [2:0]   br_slot,
  input  logic [1:0]   br_len,
  output logic         bd_valid,
  output logic [551:0] bd_data,
  output logic         bd_parity_error,
  output logic         bd_bad_handle,
  output logic [8:0]   bs_free_rows,
  output logic         bs_eligible
);

  // Reset register. rst_n is registered like every other input, so the bank
  // enters and leaves reset one cycle after the top does.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Shift loads every gated register and breaks the allocator's invariants,
  // so its checks stay off from a cycle with scan_en high until rst_n has
  // been low in a cycle without it. The flag feeds only the checks.
  logic shift_seen;

  always_ff @(posedge clk) begin
    shift_seen <= scan_en | (shift_seen & rst_n);
  end

  // Write input register
  logic         write_valid;
  logic [1:0]   write_len;
  logic [511:0] write_data;
  logic [31:0]  write_meta;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= bw_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_len <= bw_len;
  end

  pb_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (bw_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= bw_data;
    write_meta <= bw_meta;
  end

  // Read input register
  logic       read_valid;
  logic [7:0] read_row;
  logic [2:0] read_slot;
  logic [1:0] read_len;
  logic       read_fits;
  logic [7:0] read_columns;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= br_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_row  <= br_row;
    read_slot <= br_slot;
    read_len  <= br_len;
    read_fits <= 4'(br_slot) + 4'(br_len) <= 4'd7;
  end

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      read_columns[column] = read_valid & (3'(column) >= read_slot) & (4'(column) <= 4'(read_slot) + 4'(read_len));
    end
  end

  // Allocation
  logic [3:0] write_fit;
  logic [3:0] write_entry;
  logic [3:0] write_shift;
  logic [7:0] write_columns;
  logic [7:0] access_row;
  logic       read_good;

  bank_alloc u_alloc (
    .clk           (clk),
    .reset_n       (reset_n),
    .check_enable  (reset_n & rst_n & ~scan_en & ~shift_seen),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_len     (write_len),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_fits     (read_fits),
    .read_columns  (read_columns),
    .write_fit     (write_fit),
    .write_entry   (write_entry),
    .write_shift   (write_shift),
    .write_columns (write_columns),
    .access_row    (access_row),
    .read_good     (read_good),
    .result_valid  (ba_valid),
    .result_row    (ba_row),
    .result_slot   (ba_slot),
    .free_rows     (bs_free_rows),
    .eligible      (bs_eligible)
  );

  // Write alignment
  logic [7:0][127:0] column_data;
  logic [7:0][7:0]   column_meta;

  bank_write_align u_write_align (
    .lane_data   (write_data),
    .lane_meta   (write_meta),
    .shift       (write_shift),
    .column_data (column_data),
    .column_meta (column_meta)
  );

  // Meta words and meta SRAM
  logic        meta_enable;
  logic        meta_write;
  logic [7:0]  meta_address;
  logic [63:0] meta_write_data;
  logic [63:0] meta_read_data;

  bank_meta u_meta (
    .clk             (clk),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_fit       (write_fit),
    .write_entry     (write_entry),
    .write_columns   (write_columns),
    .column_meta     (column_meta),
    .read_valid      (read_valid),
    .access_row      (access_row),
    .sram_enable     (meta_enable),
    .sram_write      (meta_write),
    .sram_address    (meta_address),
    .sram_write_data (meta_write_data)
  );

  pb_sram_256x64 u_meta_sram (
    .clk        (clk),
    .enable     (meta_enable),
    .write      (meta_write),
    .address    (meta_address),
    .write_data (meta_write_data),
    .read_data  (meta_read_data)
  );

  // Data SRAMs, one per slot column
  logic [7:0]        column_enable;
  logic [7:0][127:0] sram_data;

  assign column_enable = write_columns | read_columns;

  pb_sram_256x128 u_data_sram_0 (
    .clk        (clk),
    .enable     (column_enable[0]),
    .write      (write_valid),
    .address    (access_row),
    .write_data (column_data[0]),
    .read_data  (sram_data[0])
  );

  pb_sram_256x128 u_data_sram_1 (
    .clk        (clk),
    .enable     (column_enable[1]),
    .write      (write_valid),
    .address    (access_row),
    .write_data (column_data[1]),
    .read_data  (sram_data[1])
  );

  pb_sram_256x128 u_data_sram_2 (
    .clk        (clk),
    .enable     (column_enable[2]),
    .write      (write_valid),
    .address    (access_row),
    .write_data (column_data[2]),
    .read_data  (sram_data[2])
  );

  pb_sram_256x128 u_data_sram_3 (
    .clk        (clk),
    .enable     (column_enable[3]),
    .write      (write_valid),
    .address    (access_row),
    .write_data (column_data[3]),
    .read_data  (sram_data[3])
  );

  pb_sram_256x128 u_data_sram_4 (
    .clk        (clk),
    .enable     (column_enable[4]),
    .write      (write_valid),
    .address    (access_row),
    .write_data (column_data[4]),
    .read_data  (sram_data[4])
  );

  pb_sram_256x128 u_data_sram_5 (
    .clk        (clk),
    .enable     (column_enable[5]),
    .write      (write_valid),
    .address    (access_row),
    .write_data (column_data[5]),
    .read_data  (sram_data[5])
  );

  pb_sram_256x128 u_data_sram_6 (
    .clk        (clk),
    .enable     (column_enable[6]),
    .write      (write_valid),
    .address    (access_row),
    .write_data (column_data[6]),
    .read_data  (sram_data[6])
  );

  pb_sram_256x128 u_data_sram_7 (
    .clk        (clk),
    .enable     (column_enable[7]),
    .write      (write_valid),
    .address    (access_row),
    .write_data (column_data[7]),
    .read_data  (sram_data[7])
  );

  // Read rotation and output register
  bank_read_rotate u_read_rotate (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .read_valid        (read_valid),
    .read_good         (read_good),
    .read_slot         (read_slot),
    .read_len          (read_len),
    .column_data       (sram_data),
    .meta_word         (meta_read_data),
    .beat_valid        (bd_valid),
    .beat_data         (bd_data),
    .beat_parity_error (bd_parity_error),
    .beat_bad_handle   (bd_bad_handle)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
