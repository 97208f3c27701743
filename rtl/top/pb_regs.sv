// Register port, event counters and the read-only status registers.
// An access is registered in the cycle of reg_req, decoded in the next cycle
// and acknowledged from registers in the cycle after that. A counter read
// returns the value at the end of the decode cycle, that is the count with
// the events of that cycle added, so the read data takes each counter's next
// value rather than its register.
module pb_regs #(
  parameter int NUM_BANKS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [7:0]                    reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Every writable register is a counter that clears whatever the data.
  input  logic [31:0]                   reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,

  input  logic [1:0]                    write_beat,
  input  logic [1:0]                    ingress_parity_error,
  input  logic [1:0]                    read_beat,
  input  logic [1:0]                    read_parity_error,
  input  logic [1:0]                    read_bad_handle,
  input  logic                          held_request,

  input  logic [NUM_BANKS-1:0]          eligible,
  input  logic [NUM_BANKS-1:0][8:0]     free_rows,
  input  logic [9:0]                    sensor_temp,
  input  logic [9:0]                    sensor_volt,
  input  logic                          sensor_valid
);

  localparam logic [31:0] ID_VALUE       = 32'h5042_0001;
  localparam logic [7:0]  FREE_ROWS_ADDR = 8'h08;
  localparam logic [7:0]  COUNTER_ADDR   = 8'h10;
  localparam int          COUNTERS       = 8;

  // Access registers
  logic       access_valid;
  logic       access_write;
  logic [7:0] access_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= reg_req & ~access_valid & ~reg_ack;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= reg_write;
    access_addr  <= reg_addr;
  end

  // Counters, in address order from 0x10
  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][31:0] counter_next;
  logic [COUNTERS-1:0]       clear;

  assign increment[0] = {1'b0, write_beat[0]};
  assign increment[1] = {1'b0, write_beat[1]};
  assign increment[2] = {1'b0, read_beat[0]};
  assign increment[3] = {1'b0, read_beat[1]};
  assign increment[4] = {1'b0, ingress_parity_error[0]} + {1'b0, ingress_parity_error[1]};
  assign increment[5] = {1'b0, read_parity_error[0]} + {1'b0, read_parity_error[1]};
  assign increment[6] = {1'b0, read_bad_handle[0]} + {1'b0, read_bad_handle[1]};
  assign increment[7] = {1'b0, held_request};

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_next[index] = counter[index] + {30'd0, increment[index]};
      clear[index]        = access_valid && access_write && access_addr == COUNTER_ADDR + 8'(index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= clear[index] ? {30'd0, increment[index]} : counter_next[index];
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      8'h00: read_value = ID_VALUE;
      8'h01: read_value = {16'd0, 8'hff, 4'd0, 4'(NUM_BANKS)};
      8'h02: read_value = 32'(eligible);
      8'h20: read_value = {sensor_valid, 11'd0, sensor_volt, sensor_temp};
      default: read_value = 32'd0;
    endcase
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (access_addr == FREE_ROWS_ADDR + 8'(bank)) begin
        read_value = {23'd0, free_rows[bank]};
      end
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (access_addr == COUNTER_ADDR + 8'(index)) begin
        read_value = counter_next[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= access_valid;
      reg_rdata <= (access_valid && !access_write) ? read_value : 32'd0;
    end
  end

endmodule
