// Register port, event counters and the read-only status registers.
// An access is registered in the cycle of reg_req, decoded in the next cycle
// and acknowledged from registers in the cycle after that. A counter read
// returns the value at the end of the decode cycle, that is the count with
// the events of that cycle added. Every event arrives here from a register
// beside its source, one cycle after the event.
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

  input  logic [1:0]                    write_event,
  input  logic [1:0]                    ingress_parity_event,
  input  logic [1:0]                    read_beat_event,
  input  logic [1:0]                    read_parity_event,
  input  logic [1:0]                    read_bad_handle_event,
  input  logic                          held_event,

  input  logic [NUM_BANKS-1:0]          eligible,
  input  logic [NUM_BANKS-1:0][8:0]     free_rows,
  input  logic [9:0]                    sensor_temp,
  input  logic [9:0]                    sensor_volt,
  input  logic                          sensor_valid
);

  localparam logic [31:0] ID_VALUE       = 32'h5042_0001;
  localparam logic [7:0]  COUNTER_ADDR   = 8'h10;
  localparam int          COUNTERS       = 8;

  // Reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Access registers. The port takes reg_req from the cycle after these
  // registers leave reset, the cycle in which the readies rise.
  logic       accepting;
  logic       access_valid;
  logic       access_write;
  logic [7:0] access_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepting    <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      accepting    <= 1'b1;
      access_valid <= reg_req & accepting & ~access_valid & ~reg_ack;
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

  assign increment[0] = {1'b0, write_event[0]};
  assign increment[1] = {1'b0, write_event[1]};
  assign increment[2] = {1'b0, read_beat_event[0]};
  assign increment[3] = {1'b0, read_beat_event[1]};
  assign increment[4] = {1'b0, ingress_parity_event[0]} + {1'b0, ingress_parity_event[1]};
  assign increment[5] = {1'b0, read_parity_event[0]} + {1'b0, read_parity_event[1]};
  assign increment[6] = {1'b0, read_bad_handle_event[0]} + {1'b0, read_bad_handle_event[1]};
  assign increment[7] = {1'b0, held_event};

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_next[index] = counter[index] + {30'd0, increment[index]};
      clear[index]        = access_valid && access_write && access_addr == COUNTER_ADDR + 8'(index);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= clear[index] ? {30'd0, increment[index]} : counter_next[index];
      end
    end
  end

  // Read data
  //
  // A counter is read as its register plus the events of the decode cycle.
  // We select both first and add afterwards, so the events from the far end
  // of the strip only meet a short adder on the way to reg_rdata.
  logic [2:0]  word;
  logic [31:0] read_value;
  logic [31:0] counter_value;
  logic [1:0]  counter_increment;

  assign word              = access_addr[2:0];
  assign counter_value     = counter[word];
  assign counter_increment = increment[word];

  always_comb begin
    case (access_addr[7:3])
      5'h00: begin
        case (word)
          3'd0: read_value = ID_VALUE;
          3'd1: read_value = {16'd0, 8'hff, 4'd0, 4'(NUM_BANKS)};
          3'd2: read_value = 32'(eligible);
          default: read_value = 32'd0;
        endcase
      end
      5'h01: read_value = int'(word) < NUM_BANKS ? {23'd0, free_rows[word]} : 32'd0;
      5'h02: read_value = counter_value + {30'd0, counter_increment};
      5'h04: read_value = word == 3'd0 ? {sensor_valid, 11'd0, sensor_volt, sensor_temp} : 32'd0;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= access_valid;
      reg_rdata <= (access_valid && !access_write) ? read_value : 32'd0;
    end
  end

endmodule
