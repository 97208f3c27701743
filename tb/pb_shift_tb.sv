// Traffic, scan shift, power-up reset and traffic again on pb_top

module pb_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pb_ref_pkg::*;

  localparam int CHAINS = 41;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int SHIFT_CYCLES = 300;
  localparam real FUNC_HALF = 0.5;
  localparam real SHIFT_HALF = 2.5;

  // Clocks
  logic clk = 1'b0;
  logic sens_clk = 1'b0;
  real clk_half = FUNC_HALF;

  initial
    forever begin
      #(clk_half);
      clk = !clk;
    end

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

  // Design ports
  logic rst_n = 1'b0;
  logic sens_rst_n = 1'b0;
  logic [1:0] wr_valid = '0;
  wire [1:0] wr_ready;
  beat_t wr_data [2];
  wire [1:0] hd_valid;
  logic [1:0] hd_ready = '0;
  wire [31:0] hd_handle [2];
  logic [1:0] rq_valid = '0;
  wire [1:0] rq_ready;
  handle_t rq_handle [2];
  wire [1:0] rd_valid;
  wire [551:0] rd_data [2];
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  pb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sens_clk(sens_clk),
    .sens_rst_n(sens_rst_n),
    .wr0_valid(wr_valid[0]),
    .wr0_ready(wr_ready[0]),
    .wr0_data(wr_data[0]),
    .wr1_valid(wr_valid[1]),
    .wr1_ready(wr_ready[1]),
    .wr1_data(wr_data[1]),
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
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Register state is whatever power-up left until the first reset has
  // passed its register stages, so the design's assertions wait for that.
  // They stay on from then on, through the shift and the second reset.
  initial begin
    $assertoff;
    repeat (4) @(posedge clk);
    $asserton;
  end

  // Run state
  typedef struct {
    handle_t handle;
    beat_t beat;
  } fragment_t;

  typedef struct {
    int due;
    handle_t handle;
    beat_t beat;
  } pending_t;

  int cycle = 0;
  bit checking = 0;
  bit writing = 0;
  bit taking = 0;
  bit reading = 0;
  beat_t written [2][$];
  fragment_t pool [MAX_BANKS][$];
  pending_t pending [2][$];
  beat_t rq_expect [2];
  logic [1:0] wr_taken = '0;
  logic [1:0] rq_taken = '0;
  int writes [2] = '{0, 0};
  int reads [2] = '{0, 0};
  int reg_request_cycle = -10;
  int reg_ack_cycle = -10;
  logic [31:0] reg_ack_value = '0;

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic string beat_difference(beat_t seen, beat_t want);
    for (int lane = 0; lane < 4; lane++)
      if (seen[128*lane +: 128] !== want[128*lane +: 128])
        return $sformatf("lane %0d data %h, expected %h", lane, seen[128*lane +: 128], want[128*lane +: 128]);
    if (seen[543:512] !== want[543:512])
      return $sformatf("parity %h, expected %h", seen[543:512], want[543:512]);
    if (seen[544] !== want[544])
      return $sformatf("sop %b, expected %b", seen[544], want[544]);
    if (seen[545] !== want[545])
      return $sformatf("eop %b, expected %b", seen[545], want[545]);
    if (seen[551:546] !== want[551:546])
      return $sformatf("mty %0d, expected %0d", seen[551:546], want[551:546]);
    return "";
  endfunction

  // Port monitors
  function automatic void take_handle(int port, logic [31:0] handle);
    beat_t beat;
    if (^handle === 1'bx)
      bench_fail($sformatf("hd%0d: unknown bits in handle %h", port, handle));
    if (written[port].size() == 0)
      bench_fail($sformatf("hd%0d: handle %s with no write outstanding", port, handle_text(handle)));
    beat = written[port].pop_front();
    if (handle[31:16] != 0)
      bench_fail($sformatf("hd%0d: reserved bits set in %s", port, handle_text(handle)));
    if (handle_slots(handle) != beat_slots(beat))
      bench_fail($sformatf("hd%0d: %s for a beat of %0d bytes", port, handle_text(handle), beat_bytes(beat)));
    if (handle_slot(handle) + handle_slots(handle) > SLOTS)
      bench_fail($sformatf("hd%0d: %s wraps past slot 7", port, handle_text(handle)));
    pool[handle_bank(handle)].push_back('{handle: handle, beat: stored_beat(beat)});
  endfunction

  function automatic void check_read_port(int port);
    pending_t request;
    string difference;
    if (rd_valid[port] !== 1'b0 && rd_valid[port] !== 1'b1)
      bench_fail($sformatf("rd%0d_valid is %b", port, rd_valid[port]));
    if (rd_valid[port] !== 1'b1) begin
      if (pending[port].size() > 0 && pending[port][0].due <= cycle)
        bench_fail($sformatf("rd%0d: no beat in cycle 7 of the request for %s", port,
                             handle_text(pending[port][0].handle)));
      return;
    end
    if (pending[port].size() == 0 || pending[port][0].due != cycle)
      bench_fail($sformatf("rd%0d: beat in cycle %0d with no request due", port, cycle));
    request = pending[port].pop_front();
    difference = beat_difference(rd_data[port], request.beat);
    if (difference != "")
      bench_fail($sformatf("rd%0d: handle %s read %s", port, handle_text(request.handle), difference));
  endfunction

  always @(posedge clk) begin
    cycle++;
    wr_taken = '0;
    rq_taken = '0;
    if (checking) begin
      for (int port = 0; port < 2; port++) begin
        if (wr_valid[port] && wr_ready[port] === 1'b1) begin
          written[port].push_back(wr_data[port]);
          writes[port]++;
          wr_taken[port] = 1'b1;
        end
        if (hd_valid[port] !== 1'b0 && hd_valid[port] !== 1'b1)
          bench_fail($sformatf("hd%0d_valid is %b", port, hd_valid[port]));
        if (hd_valid[port] && hd_ready[port])
          take_handle(port, hd_handle[port]);
        if (rq_valid[port] && rq_ready[port] === 1'b1) begin
          pending[port].push_back('{due: cycle + READ_LATENCY, handle: rq_handle[port], beat: rq_expect[port]});
          reads[port]++;
          rq_taken[port] = 1'b1;
        end
        check_read_port(port);
      end
      if (reg_req)
        reg_request_cycle = cycle;
      if (reg_ack === 1'b1) begin
        reg_ack_cycle = cycle;
        reg_ack_value = reg_rdata;
      end else if (reg_ack !== 1'b0) begin
        bench_fail($sformatf("reg_ack is %b", reg_ack));
      end
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    bench_fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
  end

  // Beats of one to four slots, some with wrong parity on words that are
  // not stored, and a random mty on beats without eop
  function automatic beat_t make_beat();
    beat_t beat;
    int slots;
    int bytes;
    int word;
    for (int index = 0; index < 16; index++)
      beat[32*index +: 32] = random32();
    beat[551:512] = '0;
    slots = 1 + random_below(4);
    beat[544] = chance(50);
    beat[545] = slots < 4 || chance(50);
    if (beat[545]) begin
      bytes = 16 * (slots - 1) + 1 + random_below(16);
      beat[551:546] = 6'(64 - bytes);
    end else begin
      beat[551:546] = 6'(random32());
    end
    for (int index = 0; index < 32; index++)
      beat[512 + index] = ^beat[16*index +: 16];
    if (slots < 4 && chance(30)) begin
      word = 8 * slots + random_below(8 * (4 - slots));
      beat[512 + word] = !beat[512 + word];
    end
    return beat;
  endfunction

  function automatic int pool_total();
    int total;
    total = 0;
    for (int bank = 0; bank < MAX_BANKS; bank++)
      total += pool[bank].size();
    return total;
  endfunction

  // Read engine: each port takes a random handle of a bank that the other
  // port's request of the same cycle does not name
  function automatic void issue_read(int port);
    int banks [$];
    int other;
    int index;
    fragment_t fragment;
    other = rq_valid[1 - port] ? handle_bank(rq_handle[1 - port]) : -1;
    for (int bank = 0; bank < MAX_BANKS; bank++)
      if (bank != other && pool[bank].size() > 0)
        banks.push_back(bank);
    if (banks.size() == 0)
      return;
    banks.shuffle();
    index = random_below(pool[banks[0]].size());
    fragment = pool[banks[0]][index];
    pool[banks[0]].delete(index);
    rq_handle[port] = fragment.handle;
    rq_expect[port] = fragment.beat;
    rq_valid[port] = 1'b1;
  endfunction

  // Write, handle and read engines
  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!wr_valid[port] || wr_taken[port]) begin
        wr_valid[port] = writing && chance(70);
        if (wr_valid[port])
          wr_data[port] = make_beat();
      end
      hd_ready[port] = taking && chance(85);
      if (!rq_valid[port] || rq_taken[port])
        rq_valid[port] = 1'b0;
    end
    for (int port = 0; port < 2; port++)
      if (reading && !rq_valid[port] && chance(60))
        issue_read(port);
  end

  // Test steps, each started and ended at a falling clk edge
  task automatic power_up();
    rst_n = 1'b0;
    sens_rst_n = 1'b0;
    repeat (2) @(posedge sens_clk);
    @(negedge sens_clk);
    sens_rst_n = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    checking = 1;
    @(negedge clk);
  endtask

  // Traffic, then every handle taken and every beat read back, with the
  // unread handles kept unless the buffer is to be drained
  task automatic traffic(int length, bit drain);
    writing = 1;
    taking = 1;
    reading = 1;
    repeat (length) @(negedge clk);
    writing = 0;
    reading = drain;
    while (wr_valid != 0 || written[0].size() + written[1].size() > 0 || (drain && pool_total() > 0)) begin
      @(negedge clk);
      if (cycle > WATCHDOG_CYCLES - 100)
        bench_fail("traffic does not drain");
    end
    reading = 0;
    while (rq_valid != 0 || pending[0].size() + pending[1].size() > 0)
      @(negedge clk);
    taking = 0;
    repeat (4) @(negedge clk);
  endtask

  // Registers
  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    @(negedge clk);
    reg_req = 1'b0;
    repeat (3) @(negedge clk);
    if (reg_ack_cycle != reg_request_cycle + 2)
      bench_fail($sformatf("register %02h: reg_req in cycle %0d, reg_ack in cycle %0d", address, reg_request_cycle,
                           reg_ack_cycle));
    value = reg_ack_value;
  endtask

  task automatic check_counters(string when);
    string names [NUM_COUNTERS] = '{"WR0_BEATS", "WR1_BEATS", "RD0_BEATS", "RD1_BEATS", "INGRESS_PARITY_ERRORS",
                                    "READ_PARITY_ERRORS", "BAD_HANDLES", "HELD_REQUESTS"};
    int expected [NUM_COUNTERS] = '{writes[0], writes[1], reads[0], reads[1], 0, 0, 0, 0};
    logic [31:0] value;
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      reg_read(REG_COUNTERS + 8'(counter), value);
      if (value !== 32'(expected[counter]))
        bench_fail($sformatf("%s: %s reads %0d, expected %0d", when, names[counter], value, expected[counter]));
    end
  endtask

  task automatic check_rest(string when, bit fresh);
    logic [31:0] value;
    reg_read(REG_ID, value);
    if (value !== ID_VALUE)
      bench_fail($sformatf("%s: ID reads %08h", when, value));
    reg_read(REG_ELIGIBLE, value);
    if (value[7:0] !== 8'hff)
      bench_fail($sformatf("%s: ELIGIBLE reads %08h with every bank at rest", when, value));
    for (int bank = 0; bank < MAX_BANKS; bank++) begin
      reg_read(REG_FREE_ROWS + 8'(bank), value);
      if (fresh ? value[8:0] !== 9'd256 : !(value[8:0] >= 9'd252 && value[8:0] <= 9'd256))
        bench_fail($sformatf("%s: FREE_ROWS%0d reads %0d", when, bank, value[8:0]));
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);

    power_up();
    check_rest("after power-up", 1);
    traffic(TRAFFIC_CYCLES, 0);
    check_counters("before the shift");
    $display("NOTE %0d and %0d writes, %0d and %0d reads before the shift, %0d beats left stored", writes[0],
             writes[1], reads[0], reads[1], pool_total());

    // Shift at 200 MHz with every valid low
    checking = 0;
    scan_en = 1'b1;
    clk_half = SHIFT_HALF;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      scan_in = CHAINS'({random32(), random32()});
    end
    scan_en = 1'b0;
    scan_in = '0;
    repeat (2) @(negedge clk);
    clk_half = FUNC_HALF;
    @(negedge clk);

    // The queue manager drops every handle from before the reset
    for (int port = 0; port < 2; port++) begin
      written[port].delete();
      pending[port].delete();
      writes[port] = 0;
      reads[port] = 0;
    end
    for (int bank = 0; bank < MAX_BANKS; bank++)
      pool[bank].delete();
    power_up();
    check_counters("after the reset");
    check_rest("after the reset", 1);

    traffic(TRAFFIC_CYCLES, 1);
    check_counters("after traffic");
    check_rest("after traffic", 0);
    $display("NOTE %0d and %0d writes, %0d and %0d reads after the reset", writes[0], writes[1], reads[0], reads[1]);
    $display("BENCH PASS");
    $finish;
  end

endmodule
