// Open-row meta words and meta SRAM access.
// The meta SRAM has no write mask, so each open row keeps a copy of its
// whole 64-bit meta word here. A write merges its aligned lane meta bytes
// into the copy of the row it extends, or into zero for a newly opened row,
// and stores the merged word both in the SRAM and back in the entry.
module bank_meta (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            write_valid,
  input  logic [3:0]      write_fit,
  input  logic [3:0]      write_entry,
  input  logic [7:0]      write_columns,
  input  logic [7:0][7:0] column_meta,
  input  logic            read_valid,
  input  logic [7:0]      access_row,
  output logic            sram_enable,
  output logic            sram_write,
  output logic [7:0]      sram_address,
  output logic [63:0]     sram_write_data
);

  logic [3:0][63:0] entry_meta;
  logic [63:0]      base_meta;
  logic [63:0]      merged_meta;

  // Merge
  always_comb begin
    base_meta = '0;
    for (int entry = 0; entry < 4; entry++) begin
      base_meta |= {64{write_fit[entry]}} & entry_meta[entry];
    end
    for (int column = 0; column < 8; column++) begin
      merged_meta[8 * column +: 8] = write_columns[column] ? column_meta[column] : base_meta[8 * column +: 8];
    end
  end

  // Entry copies
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] meta_word;

    pb_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_entry[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      meta_word <= merged_meta;
    end

    assign entry_meta[entry] = meta_word;
  end

  // Meta SRAM
  assign sram_enable     = write_valid | read_valid;
  assign sram_write      = write_valid;
  assign sram_address    = access_row;
  assign sram_write_data = merged_meta;

endmodule
