// SENSOR register of pb_top across rst_n: the copy reads 0 from rst_n to the
// first copy after it, and then the codes of that copy
//
// The interface gives the rules. rst_n clears the SENSOR copy, codes and
// valid bit, the sensor side runs on meanwhile, and the SENSOR register shows
// the last loaded codes. Copies are made every sixteen sens_clk edges, so
// every reset below is released at least 20 ns after a copy, and the copy
// is never made while the reset's register stages can still take it. From
// the release to the next copy every SENSOR read must then be 00000000, and
// the first read with bit 31 set must hold the codes of the first copy made
// after the release. Three resets are run: the power-up one of both resets,
// rst_n alone after a copy, and rst_n alone over a copy. Before each of the
// last two the copy must read valid with a temperature and a voltage code
// other than 0, so a code that rst_n leaves in place is seen.
//
// The power-up state is unknown in the four-state simulator, and random in
// the two-state one when its run is given +verilator+rand+reset+2.

module pb_sensor_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pb_ref_pkg::*;

  localparam int CHAINS = 41;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int MIN_ZERO_READS = 40;
  localparam int COPY_WAIT_CYCLES = 450;
  localparam realtime COPY_CLEARANCE = 20.0;
  localparam logic [19:0] CODE_STEP = 20'h9e3b5;

  // Clocks
  logic clk = 1'b0;
  logic sens_clk = 1'b0;

  always #0.5 clk = !clk;

  // The odd phase keeps the sensor edges away from those of clk
  initial begin
    #7.3;
    forever begin
      sens_clk = 1'b1;
      #10.0;
      sens_clk = 1'b0;
      #10.0;
    end
  end

  // Design ports; only the register port and the resets move
  logic rst_n = 1'b0;
  logic sens_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic [7:0] reg_addr = REG_SENSOR;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [1:0] wr_ready;
  wire [1:0] hd_valid;
  wire [31:0] hd_handle [2];
  wire [1:0] rq_ready;
  wire [1:0] rd_valid;
  wire [551:0] rd_data [2];
  wire [CHAINS-1:0] scan_out;

  pb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sens_clk(sens_clk),
    .sens_rst_n(sens_rst_n),
    .wr0_valid(1'b0),
    .wr0_ready(wr_ready[0]),
    .wr0_data(552'd0),
    .wr1_valid(1'b0),
    .wr1_ready(wr_ready[1]),
    .wr1_data(552'd0),
    .hd0_valid(hd_valid[0]),
    .hd0_ready(1'b1),
    .hd0_handle(hd_handle[0]),
    .hd1_valid(hd_valid[1]),
    .hd1_ready(1'b1),
    .hd1_handle(hd_handle[1]),
    .rq0_valid(1'b0),
    .rq0_ready(rq_ready[0]),
    .rq0_handle(32'd0),
    .rq1_valid(1'b0),
    .rq1_ready(rq_ready[1]),
    .rq1_handle(32'd0),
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
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Register state is whatever power-up left until the first reset has
  // passed its register stages, so the design's assertions wait for that
  initial begin
    $assertoff;
    repeat (4) @(posedge clk);
    $asserton;
  end

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  int cycle = 0;

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    bench_fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
  end

  // Sensor side, replayed by the reference model: the codes change by an
  // odd step after every sensor edge, so each copy holds codes of its own.
  // Every copy is kept with its time.
  typedef struct {
    realtime made;
    logic [19:0] codes;
  } copy_t;

  copy_t copies [$];
  logic [19:0] sensor_shown = '0;

  always @(posedge sens_clk) begin
    logic [19:0] codes;
    bit flag_before;
    flag_before = side_flag;
    sensor_edge(sens_rst_n, sensor_shown);
    if (side_flag != flag_before && side_hold.valid)
      copies.push_back('{made: $realtime, codes: {side_hold.volt, side_hold.temp}});
    #5.0;
    sensor_shown = {pvt_sensor_stim::volt, pvt_sensor_stim::temp};
    #6.0;
    codes = sensor_shown + CODE_STEP;
    pvt_sensor_stim::temp = codes[9:0];
    pvt_sensor_stim::volt = codes[19:10];
  end

  // Register port: the ack of a read comes two cycles after its reg_req
  int request_cycle = -10;
  int ack_cycle = -10;
  logic [31:0] ack_value = '0;

  always @(posedge clk) begin
    cycle++;
    if (reg_req === 1'b1)
      request_cycle = cycle;
    if (reg_ack === 1'b1) begin
      ack_cycle = cycle;
      ack_value = reg_rdata;
    end else if (reg_ack !== 1'b0 && rst_n === 1'b1) begin
      bench_fail($sformatf("reg_ack is %b", reg_ack));
    end
  end

  task automatic sensor_read(output logic [31:0] value);
    @(negedge clk);
    reg_req = 1'b1;
    @(negedge clk);
    reg_req = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (ack_cycle != request_cycle + 2)
      bench_fail($sformatf("SENSOR read: reg_req in cycle %0d, reg_ack in cycle %0d", request_cycle, ack_cycle));
    value = ack_value;
  endtask

  function automatic logic [31:0] sensor_value(logic [19:0] codes);
    return {1'b1, 11'd0, codes};
  endfunction

  // Waits for the next copy, then for the given time after it
  task automatic wait_after_copy(realtime after);
    int count;
    count = copies.size();
    while (copies.size() == count)
      @(negedge clk);
    while ($realtime < copies[$].made + after)
      @(negedge clk);
  endtask

  // A copy that reads valid, with both codes other than 0
  task automatic check_loaded(string when);
    logic [31:0] value;
    sensor_read(value);
    if (value !== sensor_value(copies[$].codes))
      bench_fail($sformatf("%s: SENSOR reads %08h, expected %08h", when, value, sensor_value(copies[$].codes)));
    if (value[9:0] == 10'd0 || value[19:10] == 10'd0)
      bench_fail($sformatf("%s: SENSOR reads %08h, a zero code, so the reset check that follows would show nothing",
                           when, value));
  endtask

  // From the release of rst_n: reads of 0 up to the first copy after it,
  // then that copy's codes
  task automatic check_after_release(string name, realtime released);
    logic [31:0] value;
    int zero_reads;
    int start;
    realtime last_copy;
    zero_reads = 0;
    start = cycle;
    last_copy = copies.size() > 0 ? copies[$].made : -1.0e9;
    if (released < last_copy + COPY_CLEARANCE)
      bench_fail($sformatf("%s: rst_n released %0.1f ns after a copy", name, released - last_copy));
    forever begin
      sensor_read(value);
      if (value === 32'd0) begin
        zero_reads++;
      end else if (value[31] === 1'b1) begin
        int first;
        first = -1;
        for (int index = 0; index < copies.size(); index++)
          if (first < 0 && copies[index].made > released)
            first = index;
        if (first < 0)
          bench_fail($sformatf("%s: SENSOR reads %08h, valid, before any copy after the release", name, value));
        if (value !== sensor_value(copies[first].codes))
          bench_fail($sformatf("%s: the first valid SENSOR read after the release is %08h, expected %08h", name,
                               value, sensor_value(copies[first].codes)));
        break;
      end else begin
        bench_fail($sformatf("%s: SENSOR reads %08h after rst_n and before the first copy after it, expected 00000000",
                             name, value));
      end
      if (cycle - start > COPY_WAIT_CYCLES)
        bench_fail($sformatf("%s: no copy shown %0d cycles after the release", name, cycle - start));
    end
    if (zero_reads < MIN_ZERO_READS)
      bench_fail($sformatf("%s: %0d reads of 0 before the first copy, fewer than %0d", name, zero_reads,
                           MIN_ZERO_READS));
    $display("NOTE %s: %0d reads of 00000000 after the release, then %08h", name, zero_reads, value);
  endtask

  // rst_n for the given cycles, released at a falling clk edge
  task automatic reset_alone(int length, output realtime released);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    released = $realtime;
  endtask

  initial begin
    realtime released;
    logic [31:0] value;
    int count;

    sensor_init();

    // Power-up: both resets, rst_n 16 cycles past two sensor edges of
    // sens_rst_n
    repeat (2) @(posedge sens_clk);
    @(negedge sens_clk);
    sens_rst_n = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    released = $realtime;
    repeat (3) @(negedge clk);
    check_after_release("power-up", released);

    // Three more copies, each read back
    repeat (3) begin
      wait_after_copy(COPY_CLEARANCE);
      check_loaded("between resets");
    end

    // rst_n alone, 16 cycles, from 20 ns after a copy
    wait_after_copy(COPY_CLEARANCE);
    check_loaded("before rst_n after a copy");
    reset_alone(16, released);
    repeat (3) @(negedge clk);
    check_after_release("rst_n after a copy", released);

    // rst_n alone over a copy, released 20 ns after it
    wait_after_copy(COPY_CLEARANCE);
    check_loaded("before rst_n over a copy");
    count = copies.size();
    @(negedge clk);
    rst_n = 1'b0;
    while (copies.size() == count)
      @(negedge clk);
    while ($realtime < copies[$].made + COPY_CLEARANCE)
      @(negedge clk);
    rst_n = 1'b1;
    released = $realtime;
    repeat (3) @(negedge clk);
    check_after_release("rst_n over a copy", released);

    $display("NOTE %0d copies, %0d cycles", copies.size(), cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
