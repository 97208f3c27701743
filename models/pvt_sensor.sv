// Simulation model of the thermal and supply sensor

package pvt_sensor_stim;
  logic [9:0] temp = 10'd0;
  logic [9:0] volt = 10'd0;
endpackage

module pvt_sensor (
  input  logic       clk,
  output logic [9:0] temp_code,
  output logic [9:0] volt_code
);
  timeunit 1ns;
  timeprecision 1ps;

  // Codes are valid 3 ns after the clock edge and hold their old value until then
  always @(posedge clk) begin
    #3;
    temp_code = pvt_sensor_stim::temp;
    volt_code = pvt_sensor_stim::volt;
  end

endmodule
