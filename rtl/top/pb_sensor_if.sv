// Sensor code capture and its crossing from sens_clk into clk.
// The sensor side captures both codes on every sens_clk edge and, every
// sixteen cycles, copies them with a valid bit into a holding register and
// toggles a flag. The clk side brings the flag and an alive bit through
// synchronizers and loads the held codes on each flag edge, so the codes only
// cross while they are stable and always as one copy.
module pb_sensor_if (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sens_clk,
  input  logic       sens_rst_n,

  input  logic [9:0] temp_code,
  input  logic [9:0] volt_code,

  output logic [9:0] sensor_temp,
  output logic [9:0] sensor_volt,
  output logic       sensor_valid
);

  // Capture and copy in sens_clk
  logic [9:0] captured_temp;
  logic [9:0] captured_volt;
  logic [3:0] sample_count;
  logic [9:0] held_temp;
  logic [9:0] held_volt;
  logic       held_valid;
  logic       flag;
  logic       alive;

  always_ff @(posedge sens_clk) begin
    if (!sens_rst_n) begin
      captured_temp <= 10'd0;
      captured_volt <= 10'd0;
      sample_count  <= 4'd0;
      held_temp     <= 10'd0;
      held_volt     <= 10'd0;
      held_valid    <= 1'b0;
      flag          <= 1'b0;
      alive         <= 1'b0;
    end else begin
      captured_temp <= temp_code;
      captured_volt <= volt_code;
      sample_count  <= sample_count + 4'd1;
      alive         <= 1'b1;
      if (sample_count == 4'd15) begin
        held_temp  <= captured_temp;
        held_volt  <= captured_volt;
        held_valid <= 1'b1;
        flag       <= ~flag;
      end
    end
  end

  // Synchronizers and the edge-detect register are left out of the clk
  // reset, so that they follow the flag through it and its release makes no
  // false edge.
  logic [1:0] synced;
  logic       synced_flag;
  logic       synced_alive;
  logic       flag_seen;
  logic       flag_edge;

  pb_sync #(.WIDTH(2)) u_sync (
    .clk (clk),
    .d   ({alive, flag}),
    .q   (synced)
  );

  assign synced_flag  = synced[0];
  assign synced_alive = synced[1];
  assign flag_edge    = synced_flag ^ flag_seen;

  always_ff @(posedge clk) begin
    flag_seen <= synced_flag;
  end

  // Copy in clk
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sensor_temp  <= 10'd0;
      sensor_volt  <= 10'd0;
      sensor_valid <= 1'b0;
    end else begin
      if (flag_edge) begin
        sensor_temp <= held_temp;
        sensor_volt <= held_volt;
      end
      if (!synced_alive) begin
        sensor_valid <= 1'b0;
      end else if (flag_edge) begin
        sensor_valid <= held_valid;
      end
    end
  end

endmodule
