// Sensor interface with both clock domains driven from clk, for equivalence checks
module pb_sensor_if_harness (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sens_step,
  input  logic       sens_rst_n,
  input  logic [9:0] temp_code,
  input  logic [9:0] volt_code,
  output logic [9:0] sensor_temp,
  output logic [9:0] sensor_volt,
  output logic       sensor_valid
);

  // Sensor clock
  //
  // sens_clk is clk gated by sens_step, and runs while rst_n is low. Its
  // edges are at least two clk edges apart (twenty with the specified
  // clocks), so a clk edge sees every state of the sensor side.
  logic sens_enable;
  logic sens_last;
  logic sens_clk;

  assign sens_enable = (sens_step | ~rst_n) & ~sens_last;

  always_ff @(posedge clk) begin
    sens_last <= sens_enable;
  end

  pb_clock_gate u_sens_gate (
    .clk       (clk),
    .enable    (sens_enable),
    .scan_en   (1'b0),
    .gated_clk (sens_clk)
  );

  pb_sensor_if u_sensor_if (
    .clk          (clk),
    .rst_n        (rst_n),
    .sens_clk     (sens_clk),
    .sens_rst_n   (sens_rst_n),
    .temp_code    (temp_code),
    .volt_code    (volt_code),
    .sensor_temp  (sensor_temp),
    .sensor_volt  (sensor_volt),
    .sensor_valid (sensor_valid)
  );

endmodule
