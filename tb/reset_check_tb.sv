// Four-state reset check of pb_top from an unknown start

module reset_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 8;
  localparam int WATCHDOG_CYCLES = 1000;

  // Clocks
  logic clk = 1'b0;
  logic sens_clk = 1'b0;

  always #0.5 clk = !clk;

  initial begin
    #7.3;
    forever begin
      sens_clk = 1'b1;
      #10.0;
      sens_clk = 1'b0;
      #10.0;
    end
  end

  // Inputs are known from time 0; the design's state is not
  logic rst_n = 1'b0;
  logic sens_rst_n = 1'b0;
  logic [1:0] wr_valid = '0;
  logic [551:0] wr_data = '0;
  logic [1:0] hd_ready = '1;
  logic [1:0] rq_valid = '0;
  logic [31:0] rq_handle [2] = '{32'd0, 32'd0};
  logic reg_req = 1'b0;
  logic [7:0] reg_addr = '0;

  wire [1:0] wr_ready;
  wire [1:0] hd_valid;
  wire [31:0] hd_handle [2];
  wire [1:0] rq_ready;
  wire [1:0] rd_valid;
  wire [551:0] rd_data [2];
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [40:0] scan_out;

  pb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sens_clk(sens_clk),
    .sens_rst_n(sens_rst_n),
    .wr0_valid(wr_valid[0]),
    .wr0_ready(wr_ready[0]),
    .wr0_data(wr_data),
    .wr1_valid(wr_valid[1]),
    .wr1_ready(wr_ready[1]),
    .wr1_data(wr_data),
    .hd0_valid(hd_valid[0]),
    .hd0_ready(hd_ready[0]),
    .hd0_handle(hd_handle[0]),
    .hd1_valid(hd_valid[1]),
    .hd1_ready(hd_ready[1]),
    .hd1_handle(hd_handle[1]),
    .rq0_valid(rq_valid[0]),
    .rq0_ready(rq_ready[0]),
    .rq0_handle(rq_handle[0]),
    .rq1_valid(rq_valid[1]),
    .rq1_ready(rq_ready[1]),
    .rq1_handle(rq_handle[1]),
    .rd0_valid(rd_valid[0]),
    .rd0_data(rd_data[0]),
    .rd1_valid(rd_valid[1]),
    .rd1_data(rd_data[1]),
    .reg_req(reg_req),
    .reg_write(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(41'd0),
    .scan_out(scan_out)
  );

  // Control outputs at every clk edge once rst_n has been low for 16 cycles
  int cycle = 0;
  int low_edges = 0;
  int checked_edges = 0;
  int unknown_edges = 0;
  bit start_unknown = 0;

  function automatic string unknown_names();
    string names;
    names = "";
    for (int port = 0; port < 2; port++) begin
      if ($isunknown(wr_ready[port]))
        names = {names, $sformatf(" wr%0d_ready=%b", port, wr_ready[port])};
      if ($isunknown(rq_ready[port]))
        names = {names, $sformatf(" rq%0d_ready=%b", port, rq_ready[port])};
      if ($isunknown(hd_valid[port]))
        names = {names, $sformatf(" hd%0d_valid=%b", port, hd_valid[port])};
      if ($isunknown(rd_valid[port]))
        names = {names, $sformatf(" rd%0d_valid=%b", port, rd_valid[port])};
    end
    if ($isunknown(reg_ack))
      names = {names, $sformatf(" reg_ack=%b", reg_ack)};
    return names;
  endfunction

  always @(posedge clk) begin
    string names;
    cycle++;
    names = unknown_names();
    if (low_edges < 16) begin
      if (names.len() > 0)
        start_unknown = 1;
    end else begin
      checked_edges++;
      if (names.len() > 0) begin
        unknown_edges++;
        if (unknown_edges <= 5)
          $display("ERROR cycle %0d, %0d cycles after rst_n went low: unknown%s", cycle, low_edges, names);
      end
    end
    if (rst_n === 1'b0)
      low_edges++;
  end

  // Handles back from the design
  logic [31:0] handles [$];

  always @(posedge clk)
    for (int port = 0; port < 2; port++)
      if (hd_valid[port] === 1'b1 && hd_ready[port])
        handles.push_back(hd_handle[port]);

  // One full 64-byte beat of zero data, whose parity bits are all zero
  function automatic logic [551:0] zero_beat();
    logic [551:0] beat;
    beat = '0;
    beat[544] = 1'b1;
    beat[545] = 1'b1;
    return beat;
  endfunction

  task automatic write_beats();
    int left [2];
    left = '{BEATS, BEATS};
    wr_data = zero_beat();
    wr_valid = 2'b11;
    while (wr_valid != 2'b00) begin
      @(posedge clk);
      for (int port = 0; port < 2; port++)
        if (wr_valid[port] && wr_ready[port] === 1'b1)
          left[port]--;
      @(negedge clk);
      for (int port = 0; port < 2; port++)
        if (left[port] == 0)
          wr_valid[port] = 1'b0;
    end
  endtask

  // One request a cycle, alternating ports, so no two meet on one bank
  task automatic read_handles();
    int port;
    port = 0;
    while (handles.size() > 0) begin
      rq_handle[port] = handles.pop_front();
      rq_valid[port] = 1'b1;
      do
        @(posedge clk);
      while (rq_ready[port] !== 1'b1);
      @(negedge clk);
      rq_valid[port] = 1'b0;
      port = 1 - port;
    end
  endtask

  task automatic read_register(logic [7:0] addr);
    @(negedge clk);
    reg_req = 1'b1;
    reg_addr = addr;
    @(negedge clk);
    reg_req = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  initial begin
    // Power-up: both resets together, rst_n held 16 cycles past the second sensor edge
    repeat (2) @(posedge sens_clk);
    fork
      begin
        @(negedge sens_clk);
        sens_rst_n = 1'b1;
      end
    join_none
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Traffic through every control output
    read_register(8'h00);
    write_beats();
    repeat (20) @(negedge clk);
    if (handles.size() != 2 * BEATS)
      $display("ERROR %0d handles back for %0d writes", handles.size(), 2 * BEATS);
    read_handles();
    read_register(8'h20);
    repeat (40) @(negedge clk);

    if (!start_unknown)
      $display("ERROR no control output was unknown before reset, so the start state was known");
    if (unknown_edges > 0 || !start_unknown || checked_edges == 0) begin
      $display("RESET CHECK FAIL: %0d of %0d checked cycles had an unknown control output", unknown_edges,
               checked_edges);
      $fatal(1, "RESET CHECK FAIL");
    end
    $display("RESET CHECK PASS: %0d cycles checked from the 16th cycle of rst_n", checked_edges);
    $finish(0);
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "RESET CHECK FAIL");
  end

endmodule
