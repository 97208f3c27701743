// Port-level testbench of pb_top built with PB_NUM_BANKS banks

`ifndef PB_NUM_BANKS
`define PB_NUM_BANKS 6
`endif

module pb_builds_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pb_ref_pkg::*;

  localparam int BANKS = `PB_NUM_BANKS;
  localparam int CHAINS = 4 * BANKS + 9;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int PER_BANK = 8;
  localparam int WRITE_LIMIT = 600;
  localparam int ABSENT_ROW = 201;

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

  pb_top #(.NUM_BANKS(BANKS)) dut (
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
  beat_t written [2][$];
  fragment_t pool [MAX_BANKS][$];
  pending_t pending [2][$];
  beat_t rq_expect [2];
  logic [1:0] wr_taken = '0;
  logic [1:0] rq_taken = '0;
  int writes [2] = '{0, 0};
  int reads [2] = '{0, 0};
  int bad_requests = 0;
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
    if (handle_bank(handle) >= BANKS)
      bench_fail($sformatf("hd%0d: %s names a bank that a %0d-bank build lacks", port, handle_text(handle), BANKS));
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

  // Write and handle engines
  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!wr_valid[port] || wr_taken[port]) begin
        wr_valid[port] = writing;
        if (writing)
          wr_data[port] = make_beat();
      end
      hd_ready[port] = taking && chance(85);
    end
  end

  // Test steps, each started and ended at a falling clk edge
  task automatic wait_until_drained(string what);
    int waited;
    waited = 0;
    while (written[0].size() + written[1].size() + pending[0].size() + pending[1].size() > 0 || wr_valid != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 200)
        bench_fail($sformatf("%s: %0d and %0d handles, %0d and %0d beats still due after %0d cycles", what,
                             written[0].size(), written[1].size(), pending[0].size(), pending[1].size(), waited));
    end
  endtask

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

  function automatic int pool_total();
    int total;
    total = 0;
    for (int bank = 0; bank < BANKS; bank++)
      total += pool[bank].size();
    return total;
  endfunction

  function automatic int smallest_pool();
    int smallest;
    smallest = pool[0].size();
    for (int bank = 1; bank < BANKS; bank++)
      if (pool[bank].size() < smallest)
        smallest = pool[bank].size();
    return smallest;
  endfunction

  task automatic fill_banks();
    writing = 1;
    taking = 1;
    while (smallest_pool() < PER_BANK || writes[0] + writes[1] < 48) begin
      @(negedge clk);
      if (writes[0] + writes[1] > WRITE_LIMIT)
        bench_fail($sformatf("a bank holds only %0d handles after %0d writes", smallest_pool(), WRITE_LIMIT));
    end
    writing = 0;
    wait_until_drained("writes");
  endtask

  // Requests, held until taken
  task automatic request(bit use0, handle_t handle0, beat_t expect0, bit use1, handle_t handle1, beat_t expect1);
    int waited;
    rq_handle[0] = handle0;
    rq_handle[1] = handle1;
    rq_expect[0] = expect0;
    rq_expect[1] = expect1;
    rq_valid = {use1, use0};
    waited = 0;
    do begin
      @(negedge clk);
      for (int port = 0; port < 2; port++)
        if (rq_taken[port])
          rq_valid[port] = 1'b0;
      waited++;
      if (waited > 20)
        bench_fail($sformatf("requests %b not taken after %0d cycles", rq_valid, waited));
    end while (rq_valid != 0);
  endtask

  function automatic fragment_t pool_take(int bank);
    fragment_t fragment;
    int index;
    if (pool[bank].size() == 0)
      bench_fail($sformatf("no handle of bank %0d left to read", bank));
    index = random_below(pool[bank].size());
    fragment = pool[bank][index];
    pool[bank].delete(index);
    return fragment;
  endfunction

  task automatic read_alone(int port, int bank);
    fragment_t fragment;
    fragment = pool_take(bank);
    if (port == 0)
      request(1, fragment.handle, fragment.beat, 0, '0, '0);
    else
      request(0, '0, '0, 1, fragment.handle, fragment.beat);
  endtask

  task automatic read_both(int bank0, int bank1);
    fragment_t first;
    fragment_t second;
    first = pool_take(bank0);
    second = pool_take(bank1);
    request(1, first.handle, first.beat, 1, second.handle, second.beat);
  endtask

  // A bank that the build lacks, on one port or both
  function automatic handle_t absent_handle(int bank);
    return make_handle(bank, ABSENT_ROW + bad_requests, bad_requests % 4, 1 + bad_requests % 4);
  endfunction

  task automatic read_absent(int port, int bank, int partner);
    fragment_t fragment;
    handle_t handle;
    handle = absent_handle(bank);
    bad_requests++;
    if (partner < 0) begin
      if (port == 0)
        request(1, handle, bad_handle_beat(), 0, '0, '0);
      else
        request(0, '0, '0, 1, handle, bad_handle_beat());
    end else begin
      fragment = pool_take(partner);
      if (port == 0)
        request(1, handle, bad_handle_beat(), 1, fragment.handle, fragment.beat);
      else
        request(1, fragment.handle, fragment.beat, 1, handle, bad_handle_beat());
    end
  endtask

  task automatic read_rest();
    int banks [$];
    while (pool_total() > 0) begin
      banks.delete();
      for (int bank = 0; bank < BANKS; bank++)
        if (pool[bank].size() > 0)
          banks.push_back(bank);
      banks.shuffle();
      if (banks.size() >= 2 && chance(70))
        read_both(banks[0], banks[1]);
      else
        read_alone(random_below(2), banks[0]);
    end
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

  task automatic check_counter(logic [7:0] address, string name, int expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== 32'(expected))
      bench_fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  task automatic check_registers();
    logic [31:0] value;
    reg_read(REG_CONFIG, value);
    if (value[3:0] !== 4'(BANKS) || value[15:8] !== 8'd255)
      bench_fail($sformatf("CONFIG reads %08h for %0d banks of 256 rows", value, BANKS));
    check_counter(8'h10, "WR0_BEATS", writes[0]);
    check_counter(8'h11, "WR1_BEATS", writes[1]);
    check_counter(8'h12, "RD0_BEATS", reads[0]);
    check_counter(8'h13, "RD1_BEATS", reads[1]);
    check_counter(8'h14, "INGRESS_PARITY_ERRORS", 0);
    check_counter(8'h15, "READ_PARITY_ERRORS", 0);
    check_counter(8'h16, "BAD_HANDLES", bad_requests);
    check_counter(8'h17, "HELD_REQUESTS", 0);
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    power_up();
    fill_banks();
    $display("NOTE %0d banks, %0d and %0d writes, smallest bank holds %0d handles", BANKS, writes[0], writes[1],
             smallest_pool());

    // Each bank alone on each port
    for (int bank = 0; bank < BANKS; bank++)
      read_alone(0, bank);
    for (int bank = 0; bank < BANKS; bank++)
      read_alone(1, bank);

    // Both ports at once, to neighbouring and to far banks
    for (int bank = 0; bank < BANKS; bank++)
      read_both(bank, (bank + 1) % BANKS);
    for (int bank = 0; bank < BANKS; bank++)
      read_both(bank, (bank + BANKS / 2) % BANKS);
    wait_until_drained("reads of every bank");

    // Banks that the build lacks
    for (int bank = BANKS; bank < MAX_BANKS; bank++) begin
      read_absent(0, bank, -1);
      read_absent(1, bank, -1);
      read_absent(0, bank, bank % BANKS);
      read_absent(1, bank, (bank + 1) % BANKS);
    end
    if (BANKS == 6) begin
      request(1, absent_handle(6), bad_handle_beat(), 1, absent_handle(7), bad_handle_beat());
      bad_requests += 2;
    end
    wait_until_drained("reads of absent banks");

    read_rest();
    wait_until_drained("remaining reads");
    repeat (4) @(negedge clk);
    check_registers();
    $display("NOTE %0d and %0d reads, %0d of them to absent banks", reads[0], reads[1], bad_requests);
    $display("BENCH PASS");
    $finish;
  end

endmodule
