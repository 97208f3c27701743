// Self-checking top-level testbench of Firecrest-PB

module pb_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pb_ref_pkg::*;

  // Run options
  string test_name = "workload";
  int seed = 1;
  int max_errors = 3;
  int watchdog_cycles = 20000;
  real period_ns = 1.0;

  // Clocks
  logic clk = 1'b0;
  logic sens_clk = 1'b0;
  real sens_edge_time = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  // The odd phase keeps the sensor clock edges away from those of clk
  initial begin
    #7.3;
    forever begin
      sens_clk = 1'b1;
      #10.0;
      sens_clk = 1'b0;
      #10.0;
    end
  end

  // The design's own assertions start once the first reset has passed its
  // two register stages. Before that its registers hold whatever power-up
  // gave them, and an invariant check of them means nothing.
  initial begin
    $assertoff;
    repeat (4) @(posedge clk);
    $asserton;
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
  logic [40:0] scan_in = '0;
  wire [40:0] scan_out;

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

  // Sensor side: record the codes that the sensor shows between edges, and
  // change both codes 11 ns after every edge by an odd step. Each copy then
  // holds codes of its own, so a copy on a wrong edge reads wrong, and so
  // does a sensor clocked on the falling edge, which shows each code one
  // cycle early.
  localparam logic [19:0] CODE_STEP = 20'h9e3b5;
  logic [19:0] sensor_shown = '0;

  always @(posedge sens_clk) begin
    logic [19:0] codes;
    sensor_edge(sens_rst_n, sensor_shown);
    sens_edge_time = $realtime;
    #5.0;
    sensor_shown = {pvt_sensor_stim::volt, pvt_sensor_stim::temp};
    #6.0;
    codes = sensor_shown + CODE_STEP;
    pvt_sensor_stim::temp = codes[9:0];
    pvt_sensor_stim::volt = codes[19:10];
  end

  // Traffic settings, changed by the tests
  bit drive_writes = 0;
  int write_percent = 100;
  int write_budget = -1;
  int error_percent = 0;
  bit full_beats = 0;
  int single_percent = 0;
  bit drive_handles = 1;
  int handle_percent = 100;
  bit drive_reads = 0;
  int read_percent = 100;
  int pair_percent = 0;
  int reserved_percent = 0;
  int read_after = 0;
  bit read_eligible_only = 0;
  bit drive_registers = 0;
  int register_percent = 10;
  int overlap_percent = 0;
  bit register_writes = 0;
  bit poll_sensor = 0;

  // Handles back from the design and not yet read, by bank
  handle_t pool [MAX_BANKS][$];

  // Monitor state
  int cycle = 0;
  bit reset_seen = 0;
  bit in_reset = 0;
  int reset_edge = -1;
  int release_edge = -1;
  logic [1:0] rst_before = 2'b00;
  logic [1:0] wr_taken = '0;
  logic [1:0] rq_taken = '0;
  bit pair_before = 0;
  logic [1:0] hd_stuck = '0;
  handle_t hd_before [2];
  int hd_offered [2];
  int hd_last_taken [2];
  int reg_last_accept = -100;
  logic [31:0] last_rdata = '0;
  int ready_low_run = 0;

  typedef struct {
    int cycle;
    bit write;
    int port;
    beat_t beat;
    handle_t handle;
    bit known;
    bit bad;
  } op_t;

  typedef struct {
    int accept;
    int due;
  } request_t;

  typedef struct {
    int cycle;
    bit write;
    logic [7:0] addr;
    logic [31:0] data;
  } access_t;

  op_t ops [$];
  int writes_waiting [2][$];
  request_t requests [2][$];
  beat_t expected [2][$];
  handle_t expected_handle [2][$];
  beat_t observed [2][$];
  int observed_cycle [2][$];
  access_t accesses [$];
  access_t checks [$];

  // Statistics
  int writes_taken [2];
  int beats_seen [2];
  int handles_taken = 0;
  int bad_reads = 0;
  int poisoned_reads = 0;
  int held_requests = 0;
  int register_reads = 0;
  int register_ignored = 0;
  int sensor_reads = 0;
  int resets = 0;
  int max_latency = 0;
  int max_waiting [2];

  function automatic int pool_size();
    int total;
    total = 0;
    for (int bank = 0; bank < MAX_BANKS; bank++)
      total += pool[bank].size();
    return total;
  endfunction

  function automatic void clear_pool();
    for (int bank = 0; bank < MAX_BANKS; bank++)
      pool[bank].delete();
  endfunction

  function automatic string beat_difference(beat_t seen, beat_t want);
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++)
      if (seen[128*lane +: 128] !== want[128*lane +: 128])
        text = {text, $sformatf(" lane %0d data %h expected %h;", lane, seen[128*lane +: 128], want[128*lane +: 128])};
    if (seen[543:512] !== want[543:512])
      text = {text, $sformatf(" parity %h expected %h;", seen[543:512], want[543:512])};
    if (seen[551:544] !== want[551:544])
      text = {text, $sformatf(" sop %b eop %b mty %0d expected sop %b eop %b mty %0d;", seen[544], seen[545],
                              seen[551:546], want[544], want[545], want[551:546])};
    return text;
  endfunction

  // Read beats in request order
  function automatic void compare_beats(int port);
    while (expected[port].size() > 0 && observed[port].size() > 0) begin
      beat_t want;
      beat_t seen;
      int at;
      handle_t handle;
      want = expected[port].pop_front();
      handle = expected_handle[port].pop_front();
      seen = observed[port].pop_front();
      at = observed_cycle[port].pop_front();
      if (seen !== want)
        fail($sformatf("rd%0d beat of handle %s in cycle %0d, %s:%s", port, handle_text(handle), at,
                       want === bad_handle_beat() ? "a bad handle" : "a good handle", beat_difference(seen, want)));
    end
  endfunction

  // Allocator in bank order
  function automatic void advance_model();
    while (ops.size() > 0 && (!ops[0].write || ops[0].known)) begin
      op_t op;
      op = ops.pop_front();
      if (op.write) begin
        bank_write(op.cycle, op.port, op.beat, op.handle);
      end else if (bank_read(op.cycle, op.handle) != op.bad) begin
        fail($sformatf("testbench read %s before its handle was offered", handle_text(op.handle)));
      end
    end
  endfunction

  function automatic void reset_model(int edge_number);
    for (int port = 0; port < 2; port++) begin
      writes_waiting[port].delete();
      requests[port].delete();
      expected[port].delete();
      expected_handle[port].delete();
      observed[port].delete();
      observed_cycle[port].delete();
      hd_last_taken[port] = -100;
    end
    ops.delete();
    accesses.delete();
    if (checks.size() > 0)
      $display("NOTE cycle %0d: %0d register reads left unchecked by rst_n", edge_number, checks.size());
    checks.delete();
    reset_banks(edge_number);
    counters_reset(edge_number);
    clear_pool();
    pair_before = 0;
    hd_stuck = '0;
    resets++;
  endfunction

  function automatic void check_outputs_low(string when);
    if (wr_ready !== 2'b00)
      fail($sformatf("wr_ready %b %s", wr_ready, when));
    if (rq_ready !== 2'b00)
      fail($sformatf("rq_ready %b %s", rq_ready, when));
    if (hd_valid !== 2'b00)
      fail($sformatf("hd_valid %b %s", hd_valid, when));
    if (rd_valid !== 2'b00)
      fail($sformatf("rd_valid %b %s", rd_valid, when));
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack %b %s", reg_ack, when));
    if (reg_rdata !== 32'd0)
      fail($sformatf("reg_rdata %h %s", reg_rdata, when));
  endfunction

  // Expected register contents
  function automatic string register_problem(logic [7:0] addr, int snapshot, logic [31:0] value);
    logic [31:0] want;
    int low;
    int high;
    if (^value === 1'bx)
      return $sformatf("register %02h read %h with unknown bits", addr, value);
    if (addr == REG_ID) begin
      want = ID_VALUE;
    end else if (addr == REG_CONFIG) begin
      want = {16'd0, 8'd255, 4'd0, 4'(num_banks)};
    end else if (addr == REG_ELIGIBLE) begin
      if (value[31:8] != 0)
        return $sformatf("ELIGIBLE read %h, bits 31:8 must be zero", value);
      for (int bank = 0; bank < MAX_BANKS; bank++) begin
        if (bank >= num_banks) begin
          if (value[bank])
            return $sformatf("ELIGIBLE read %h, bank %0d does not exist", value, bank);
        end else if (free_rows_range(bank, snapshot - SETTLE_CYCLES, snapshot, low, high)) begin
          if (low >= RESERVE_ROWS && !value[bank])
            return $sformatf("ELIGIBLE read %h, bank %0d has %0d or more free rows", value, bank, low);
          if (high < RESERVE_ROWS && value[bank])
            return $sformatf("ELIGIBLE read %h, bank %0d has at most %0d free rows", value, bank, high);
        end
      end
      return "";
    end else if (addr >= REG_FREE_ROWS && addr < REG_FREE_ROWS + 8) begin
      int bank;
      bank = int'(addr - REG_FREE_ROWS);
      if (bank >= num_banks || !free_rows_range(bank, snapshot - SETTLE_CYCLES, snapshot, low, high))
        return "";
      if (value[31:9] != 0 || int'(value) < low || int'(value) > high)
        return $sformatf("FREE_ROWS%0d read %0d, expected %0d to %0d", bank, value, low, high);
      return "";
    end else if (addr >= REG_COUNTERS && addr < REG_COUNTERS + NUM_COUNTERS) begin
      want = counter_value(int'(addr - REG_COUNTERS), snapshot);
    end else begin
      want = '0;
    end
    if (value !== want)
      return $sformatf("register %02h read %h, expected %h", addr, value, want);
    return "";
  endfunction

  // Deferred free-row checks
  function automatic void run_register_checks();
    while (checks.size() > 0 && (ops.size() == 0 || ops[0].cycle > checks[0].cycle + 1 + BANK_OFFSET)) begin
      access_t access;
      string problem;
      access = checks.pop_front();
      problem = register_problem(access.addr, access.cycle + 1, access.data);
      if (problem.len() > 0)
        fail($sformatf("register read of cycle %0d: %s", access.cycle, problem));
    end
  endfunction

  function automatic void monitor_writes();
    for (int port = 0; port < 2; port++) begin
      if (wr_ready[port] === 1'bx)
        fail($sformatf("wr%0d_ready unknown", port));
      if (wr_valid[port] && wr_ready[port] === 1'b1) begin
        op_t op;
        op.cycle = cycle + BANK_OFFSET;
        op.write = 1;
        op.port = port;
        op.beat = wr_data[port];
        op.handle = '0;
        op.known = 0;
        op.bad = 0;
        ops.push_back(op);
        writes_waiting[port].push_back(cycle);
        count_event(CNT_WR0 + port, cycle + WRITE_COUNTED);
        if (ingress_error(wr_data[port]))
          count_event(CNT_INGRESS_PARITY, cycle + INGRESS_ERROR_COUNTED);
        wr_taken[port] = 1'b1;
        writes_taken[port]++;
      end
    end
    if (wr_ready === 2'b00)
      ready_low_run++;
    else
      ready_low_run = 0;
  endfunction

  function automatic void monitor_handles();
    for (int port = 0; port < 2; port++) begin
      if (hd_valid[port] === 1'bx)
        fail($sformatf("hd%0d_valid unknown", port));
      if (hd_stuck[port] && (hd_valid[port] !== 1'b1 || hd_handle[port] !== hd_before[port]))
        fail($sformatf("hd%0d: handle %h withdrawn or changed to %h before it was taken", port,
                       hd_before[port], hd_handle[port]));
      if (hd_valid[port] === 1'b1 && !hd_stuck[port])
        hd_offered[port] = cycle;
      hd_stuck[port] = 1'b0;
      if (hd_valid[port] === 1'b1) begin
        if (writes_waiting[port].size() == 0) begin
          fail($sformatf("hd%0d offers %h with no write waiting for a handle", port, hd_handle[port]));
        end else if (hd_ready[port]) begin
          int accept;
          bit found;
          handle_t handle;
          handle = hd_handle[port];
          accept = writes_waiting[port].pop_front();
          if (hd_offered[port] - accept < HANDLE_LATENCY)
            fail($sformatf("hd%0d: handle of the write of cycle %0d came in cycle %0d, before cycle 5",
                           port, accept, hd_offered[port] - accept));
          else if (hd_last_taken[port] <= accept + HANDLE_LATENCY - 1 && hd_offered[port] - accept != HANDLE_LATENCY)
            fail($sformatf("hd%0d: handle of the write of cycle %0d, with an empty queue, came in cycle %0d, not 5",
                           port, accept, hd_offered[port] - accept));
          hd_last_taken[port] = cycle;
          handles_taken++;
          found = 0;
          foreach (ops[index])
            if (!found && ops[index].write && ops[index].port == port && !ops[index].known) begin
              ops[index].handle = handle;
              ops[index].known = 1;
              offer_fragment(handle, ops[index].beat);
              found = 1;
            end
          if (!found)
            fail($sformatf("hd%0d: no write in the model for handle %h", port, handle));
          if (^handle !== 1'bx && handle[31:16] == 0 && handle_bank(handle) < num_banks &&
              handle_slot(handle) + handle_slots(handle) <= SLOTS)
            pool[handle_bank(handle)].push_back(handle);
        end else begin
          hd_stuck[port] = 1'b1;
          hd_before[port] = hd_handle[port];
        end
      end
      if (writes_waiting[port].size() > HANDLE_QUEUE)
        fail($sformatf("port %0d has %0d writes without a taken handle, more than the queue of 16",
                       port, writes_waiting[port].size()));
      if (writes_waiting[port].size() > max_waiting[port])
        max_waiting[port] = writes_waiting[port].size();
    end
  endfunction

  function automatic void monitor_requests();
    bit pair;
    logic [1:0] ready_expected;
    ready_expected = pair_before ? 2'b00 : 2'b11;
    if (rq_ready !== ready_expected)
      fail($sformatf("rq_ready %b, expected %b%s", rq_ready, ready_expected,
                     pair_before ? " after a same-bank pair" : ""));
    for (int port = 0; port < 2; port++)
      rq_taken[port] = rq_valid[port] && rq_ready[port] === 1'b1;
    pair = rq_taken == 2'b11 && rq_handle[0][2:0] == rq_handle[1][2:0];
    for (int port = 0; port < 2; port++)
      if (rq_taken[port]) begin
        op_t op;
        request_t request;
        int held;
        beat_t beat;
        bit bad;
        bit parity_error;
        held = port == 1 && pair;
        request.accept = cycle;
        request.due = cycle + (held ? HELD_LATENCY : READ_LATENCY);
        requests[port].push_back(request);
        read_beat(rq_handle[port], beat, bad, parity_error);
        expected[port].push_back(beat);
        expected_handle[port].push_back(rq_handle[port]);
        count_event(CNT_RD0 + port, request.due + READ_COUNTED);
        if (bad) begin
          bad_reads++;
          count_event(CNT_BAD_HANDLE, request.due + READ_COUNTED);
        end
        if (parity_error) begin
          poisoned_reads++;
          count_event(CNT_READ_PARITY, request.due + READ_COUNTED);
        end
        op.cycle = cycle + BANK_OFFSET + held;
        op.write = 0;
        op.port = port;
        op.beat = '0;
        op.bad = bad;
        op.handle = rq_handle[port];
        op.known = 1;
        ops.push_back(op);
        if (held) begin
          count_event(CNT_HELD, cycle + HELD_COUNTED);
          held_requests++;
        end
      end
    pair_before = pair;
  endfunction

  function automatic void monitor_beats();
    for (int port = 0; port < 2; port++) begin
      if (rd_valid[port] === 1'bx)
        fail($sformatf("rd%0d_valid unknown", port));
      if (rd_valid[port] === 1'b1) begin
        if (requests[port].size() == 0) begin
          fail($sformatf("rd%0d: beat with no request outstanding", port));
        end else begin
          request_t request;
          request = requests[port].pop_front();
          if (request.due != cycle)
            fail($sformatf("rd%0d: beat of the request of cycle %0d came in cycle %0d, expected %0d", port,
                           request.accept, cycle - request.accept, request.due - request.accept));
          if (cycle - request.accept > max_latency)
            max_latency = cycle - request.accept;
          observed[port].push_back(rd_data[port]);
          observed_cycle[port].push_back(cycle);
          beats_seen[port]++;
          compare_beats(port);
        end
      end
      while (requests[port].size() > 0 && requests[port][0].due < cycle) begin
        request_t request;
        request = requests[port].pop_front();
        fail($sformatf("rd%0d: no beat for the request of cycle %0d by cycle %0d", port, request.accept,
                       request.due - request.accept));
        if (expected[port].size() > 0) begin
          void'(expected[port].pop_front());
          void'(expected_handle[port].pop_front());
        end
      end
    end
  endfunction

  function automatic void monitor_registers();
    bit ack_due;
    ack_due = accesses.size() > 0 && accesses[0].cycle + 2 == cycle;
    if (reg_ack === 1'bx)
      fail("reg_ack unknown");
    if (ack_due) begin
      access_t access;
      access = accesses.pop_front();
      if (reg_ack !== 1'b1) begin
        fail($sformatf("no reg_ack for the access of cycle %0d to %02h", access.cycle, access.addr));
      end else if (!access.write) begin
        last_rdata = reg_rdata;
        register_reads++;
        access.data = reg_rdata;
        if (access.addr == REG_SENSOR) begin
          string problem;
          sensor_reads++;
          problem = sensor_check(reg_rdata, access.cycle + 1);
          if (problem.len() > 0)
            fail($sformatf("register read of cycle %0d: %s", access.cycle, problem));
        end else if (access.addr == REG_ELIGIBLE || (access.addr >= REG_FREE_ROWS && access.addr < REG_FREE_ROWS + 8)) begin
          checks.push_back(access);
        end else begin
          string problem;
          problem = register_problem(access.addr, access.cycle + 1, access.data);
          if (problem.len() > 0)
            fail($sformatf("register read of cycle %0d: %s", access.cycle, problem));
        end
      end
    end else if (reg_ack === 1'b1) begin
      fail("reg_ack with no access outstanding");
    end
    if (reg_ack !== 1'b1 && reg_rdata !== 32'd0)
      fail($sformatf("reg_rdata %h without reg_ack", reg_rdata));
    if (reg_req === 1'b1) begin
      if (cycle > reg_last_accept + 2) begin
        access_t access;
        access.cycle = cycle;
        access.write = reg_write;
        access.addr = reg_addr;
        access.data = reg_wdata;
        accesses.push_back(access);
        reg_last_accept = cycle;
        if (reg_write && reg_addr >= REG_COUNTERS && reg_addr < REG_COUNTERS + NUM_COUNTERS)
          counter_restart(int'(reg_addr - REG_COUNTERS), cycle + 1);
      end else begin
        register_ignored++;
      end
    end
  endfunction

  // rst_n reaches the logic two edges late. With E the first edge that
  // samples it low and F the first that samples it high, the readies and
  // handle valids are low in the cycles that start at E + 1 to F + 1, the
  // other outputs from E + 2, transfers of the cycles before are dropped
  // unseen, and the cycle that starts at F + 2 is the first one out of
  // reset. in_reset covers edges E to F + 2.
  always @(posedge clk) begin
    cycle++;
    cycle_now = cycle;
    sensor_clk_edge(rst_before[1]);
    rst_before = {rst_before[0], rst_n};
    wr_taken = '0;
    rq_taken = '0;
    if (rst_n !== 1'b1 && !in_reset) begin
      in_reset = 1;
      reset_seen = 1;
      reset_edge = cycle;
      release_edge = -1;
      reset_model(cycle);
    end else if (in_reset) begin
      if (rst_n === 1'b1 && release_edge < 0)
        release_edge = cycle;
      if (cycle == reset_edge + 2) begin
        if (wr_ready !== 2'b00 || rq_ready !== 2'b00 || hd_valid !== 2'b00)
          fail($sformatf("wr_ready %b rq_ready %b hd_valid %b after the first reset stage",
                         wr_ready, rq_ready, hd_valid));
      end
      if (cycle >= reset_edge + 3)
        check_outputs_low(release_edge < 0 ? "during rst_n" : "before the reset has left the logic");
      if (release_edge >= 0 && cycle == release_edge + 2)
        in_reset = 0;
    end else if (reset_seen) begin
      if (cycle == release_edge + 3) begin
        if (wr_ready !== 2'b11)
          fail($sformatf("wr_ready %b in the first cycle out of reset", wr_ready));
        if (rq_ready !== 2'b11)
          fail($sformatf("rq_ready %b in the first cycle out of reset", rq_ready));
      end
      monitor_writes();
      monitor_handles();
      monitor_requests();
      monitor_beats();
      monitor_registers();
      advance_model();
      run_register_checks();
    end
    if (errors >= max_errors)
      end_run();
  end

  // Traffic generator
  int packet_left [2];

  function automatic beat_t make_beat(int port);
    beat_t beat;
    int slots;
    int word;
    for (int word = 0; word < 16; word++)
      beat[32*word +: 32] = random32();
    beat[551:512] = '0;
    if (packet_left[port] <= 0) begin
      if (single_percent > 0 && chance(single_percent))
        packet_left[port] = 1;
      else
        packet_left[port] = 1 + random_below(full_beats ? 6 : 4);
      beat[544] = 1'b1;
    end
    packet_left[port]--;
    beat[545] = packet_left[port] == 0;
    if (beat[545])
      beat[551:546] = full_beats ? 6'(random_below(16)) : 6'(random_below(64));
    else if (chance(20))
      beat[551:546] = 6'(random32());
    slots = beat_slots(beat);
    for (int word = 0; word < 32; word++)
      beat[512 + word] = ^beat[16*word +: 16];
    // A wrong parity bit on a word that is not stored is no error
    if (slots < 4 && chance(30)) begin
      word = 8*slots + random_below(8*(4 - slots));
      beat[512 + word] = !beat[512 + word];
    end
    if (chance(error_percent)) begin
      word = random_below(8*slots);
      beat[512 + word] = !beat[512 + word];
    end
    return beat;
  endfunction

  function automatic int pick_bank(logic [7:0] allowed, int exclude);
    int candidates [$];
    for (int bank = 0; bank < num_banks; bank++)
      if (allowed[bank] && bank != exclude && pool[bank].size() > 0)
        candidates.push_back(bank);
    if (candidates.size() == 0)
      return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  function automatic handle_t pool_take(int bank);
    handle_t handle;
    int index;
    index = chance(25) ? random_below(pool[bank].size()) : 0;
    handle = pool[bank][index];
    pool[bank].delete(index);
    return handle;
  endfunction

  function automatic void engine_reads();
    logic [7:0] allowed;
    // The queue manager drops every handle it holds at rst_n
    if (in_reset) begin
      rq_valid = 2'b00;
      return;
    end
    for (int port = 0; port < 2; port++)
      if (!rq_valid[port] || rq_taken[port])
        rq_valid[port] = 1'b0;
    if (pool_size() < read_after)
      return;
    for (int port = 0; port < 2; port++) begin
      int other;
      int bank;
      // Port 0 reads an eligible bank. Port 1 reads another one while four
      // are eligible, and otherwise drains an ineligible bank to bring it back.
      allowed = 8'hff;
      if (read_eligible_only)
        allowed = port == 0 || banks_eligible() >= 4 ? eligible_mask() : ~eligible_mask();
      if (allowed == 0)
        allowed = 8'hff;
      if (rq_valid[port] || !chance(read_percent))
        continue;
      other = rq_valid[1 - port] ? handle_bank(rq_handle[1 - port]) : -1;
      if (other >= 0 && chance(pair_percent) && pool[other].size() > 0)
        bank = other;
      else
        bank = pick_bank(allowed, other);
      if (bank < 0)
        continue;
      rq_handle[port] = pool_take(bank);
      if (chance(reserved_percent))
        rq_handle[port][31:16] = 16'(random32() | 1);
      rq_valid[port] = 1'b1;
    end
  endfunction

  // Every register, then unmapped addresses, most of them one address bit
  // away from a register or from a mapped group of eight
  logic [7:0] register_list [$] = '{8'h00, 8'h01, 8'h02, 8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e,
                                    8'h0f, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h20,
                                    8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h18, 8'h1f, 8'h21, 8'h22, 8'h24,
                                    8'h28, 8'h30, 8'h40, 8'h48, 8'h50, 8'h60, 8'h80, 8'h90, 8'ha0, 8'hff};

  function automatic void engine_registers();
    bit free;
    reg_req = 1'b0;
    free = reset_seen && !in_reset && cycle + 1 > reg_last_accept + 2;
    if (poll_sensor) begin
      if (free) begin
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = REG_SENSOR;
        reg_wdata = random32();
      end
      return;
    end
    if ((free && chance(register_percent)) || (!free && chance(overlap_percent))) begin
      reg_req = 1'b1;
      reg_write = register_writes && chance(25);
      reg_addr = register_list[random_below(register_list.size())];
      reg_wdata = random32();
    end
  endfunction

  always @(negedge clk) begin
    if (drive_writes)
      for (int port = 0; port < 2; port++)
        if (!wr_valid[port] || wr_taken[port]) begin
          wr_valid[port] = 1'b0;
          if (write_budget != 0 && chance(write_percent)) begin
            wr_data[port] = make_beat(port);
            wr_valid[port] = 1'b1;
            if (write_budget > 0)
              write_budget--;
          end
        end
    if (drive_handles)
      for (int port = 0; port < 2; port++)
        hd_ready[port] = chance(handle_percent);
    if (drive_reads)
      engine_reads();
    if (drive_registers || poll_sensor)
      engine_registers();
  end

  // Test steps
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit traffic_done();
    return writes_waiting[0].size() == 0 && writes_waiting[1].size() == 0 &&
           requests[0].size() == 0 && requests[1].size() == 0 && ops.size() == 0 &&
           accesses.size() == 0 && checks.size() == 0 && wr_valid == 0 && rq_valid == 0;
  endfunction

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while (!(traffic_done() && cycle - last_change_cycle >= SETTLE_CYCLES + 4)) begin
      @(negedge clk);
      waited++;
      if (waited == 3000) begin
        fail($sformatf("no quiet state after %0d cycles: %0d and %0d handles, %0d and %0d beats, %0d operations pending",
                       waited, writes_waiting[0].size(), writes_waiting[1].size(), requests[0].size(),
                       requests[1].size(), ops.size()));
        break;
      end
    end
  endtask

  // Stop new writes, holding an offered beat until taken
  task automatic stop_writes();
    write_percent = 0;
    while (wr_valid != 0)
      @(negedge clk);
    drive_writes = 0;
  endtask

  task automatic stop_reads();
    read_percent = 0;
    while (rq_valid != 0)
      @(negedge clk);
    drive_reads = 0;
  endtask

  task automatic take_registers();
    drive_registers = 0;
    poll_sensor = 0;
    @(negedge clk);
    reg_req = 1'b0;
  endtask

  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] value);
    while (!(reset_seen && !in_reset && cycle + 1 > reg_last_accept + 2))
      @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    reg_write = random32() & 1;
    reg_addr = 8'(random32());
    reg_wdata = random32();
    wait_cycles(2);
    value = last_rdata;
  endtask

  task automatic reg_read(logic [7:0] addr);
    logic [31:0] value;
    reg_access(0, addr, '0, value);
  endtask

  task automatic reg_write_to(logic [7:0] addr, logic [31:0] data);
    logic [31:0] value;
    reg_access(1, addr, data, value);
  endtask

  task automatic read_all_registers();
    for (int index = 0; index < register_list.size(); index++)
      reg_read(register_list[index]);
  endtask

  // Request pair, held until taken
  task automatic read_pair(handle_t first, bit use_first, handle_t second, bit use_second);
    rq_handle[0] = first;
    rq_handle[1] = second;
    rq_valid = {use_second, use_first};
    do begin
      @(negedge clk);
      for (int port = 0; port < 2; port++)
        if (rq_taken[port])
          rq_valid[port] = 1'b0;
    end while (rq_valid != 0);
  endtask

  task automatic read_one(handle_t handle);
    read_pair(handle, 1, '0, 0);
  endtask

  // Write readies at rest
  task automatic check_write_readies(string where);
    int eligible;
    eligible = banks_eligible();
    repeat (4) begin
      @(negedge clk);
      if (eligible >= 4 && wr_ready !== 2'b11)
        fail($sformatf("%s: wr_ready %b with %0d eligible banks", where, wr_ready, eligible));
      if (eligible == 3 && !(wr_ready === 2'b01 || wr_ready === 2'b10))
        fail($sformatf("%s: wr_ready %b with 3 eligible banks, one port must be ready", where, wr_ready));
      if (eligible <= 2 && wr_ready !== 2'b00)
        fail($sformatf("%s: wr_ready %b with %0d eligible banks", where, wr_ready, eligible));
    end
  endtask

  task automatic sweep_registers();
    wait_quiet();
    for (int bank = 0; bank < num_banks; bank++)
      reg_read(REG_FREE_ROWS + 8'(bank));
    reg_read(REG_ELIGIBLE);
    for (int counter = 0; counter < NUM_COUNTERS; counter++)
      reg_read(REG_COUNTERS + 8'(counter));
    wait_quiet();
  endtask

  // Resets
  task automatic clk_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  // Falling clk edge in the first cycle out of reset
  task automatic wait_reset_done();
    do
      @(negedge clk);
    while (in_reset);
  endtask

  task automatic sens_reset(int length);
    @(negedge sens_clk);
    sens_rst_n = 1'b0;
    repeat (length) @(negedge sens_clk);
    sens_rst_n = 1'b1;
  endtask

  // Waits for the falling clk edge before the first rising clk edge that
  // follows the next sensor edge
  task automatic wait_sensor_edge_clk();
    do
      @(negedge clk);
    while (!($realtime + period_ns / 2.0 > sens_edge_time + 20.0 && $realtime < sens_edge_time + 20.0));
  endtask

  // Both resets from power-up: rst_n stays low for 16 clk cycles after
  // sens_rst_n has been low for two sensor edges.
  task automatic power_up();
    rst_n = 1'b0;
    sens_rst_n = 1'b0;
    repeat (2) @(posedge sens_clk);
    @(negedge sens_clk);
    sens_rst_n = 1'b1;
    wait_cycles(16);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  task automatic read_config();
    logic [31:0] value;
    reg_access(0, REG_CONFIG, '0, value);
    if (value[3:0] >= 6 && value[3:0] <= 8) begin
      num_banks = int'(value[3:0]);
    end else begin
      fail($sformatf("CONFIG reads %h, the bank count must be 6 to 8", value));
    end
  endtask

  task automatic start_traffic();
    drive_handles = 1;
    handle_percent = 100;
    drive_writes = 1;
    write_percent = 100;
    write_budget = -1;
    drive_reads = 1;
    read_percent = 100;
    read_after = 0;
  endtask

  // Drain and check at rest
  task automatic drain();
    stop_writes();
    drive_handles = 1;
    handle_percent = 100;
    while (writes_waiting[0].size() + writes_waiting[1].size() > 0)
      @(negedge clk);
    drive_reads = 1;
    read_percent = 100;
    read_after = 0;
    pair_percent = 0;
    read_eligible_only = 0;
    while (pool_size() > 0)
      @(negedge clk);
    stop_reads();
    wait_quiet();
  endtask

  function automatic void end_run();
    $display("SUMMARY %0d cycles, writes %0d %0d handles %0d beats %0d %0d bad %0d poisoned %0d held %0d registers %0d ignored %0d sensor %0d resets %0d",
             cycle, writes_taken[0], writes_taken[1], handles_taken, beats_seen[0], beats_seen[1], bad_reads,
             poisoned_reads, held_requests, register_reads, register_ignored, sensor_reads, resets);
    $display("SUMMARY handle queue peak %0d %0d, longest read %0d cycles, sensor delays left:%s",
             max_waiting[0], max_waiting[1], max_latency, sensor_choices());
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors, the first in cycle %0d", errors, first_error_cycle);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish(0);
  endfunction

  task automatic finish_test();
    take_registers();
    drain();
    sweep_registers();
    check_write_readies("at rest");
    wait_quiet();
    end_run();
  endtask

  initial begin
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    end_run();
  end

  // Tests
  // Sustained workload
  task automatic test_workload();
    int window;
    int first_cycle;
    int writes_before;
    int beats_before;
    real write_rate;
    real read_rate;
    watchdog_cycles = 4000;
    window = 2000;
    start_traffic();
    read_after = 24;
    wait_cycles(200);
    first_cycle = cycle;
    writes_before = writes_taken[0] + writes_taken[1];
    beats_before = beats_seen[0] + beats_seen[1];
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(window);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    write_rate = real'(writes_taken[0] + writes_taken[1] - writes_before) / real'(cycle - first_cycle);
    read_rate = real'(beats_seen[0] + beats_seen[1] - beats_before) / real'(cycle - first_cycle);
    $display("FIGURE write_beats_per_cycle %0.3f", write_rate);
    $display("FIGURE read_beats_per_cycle %0.3f", read_rate);
    $display("FIGURE max_read_latency_cycles %0d", max_latency);
    finish_test();
  endtask

  // Mixed random traffic
  task automatic test_random();
    watchdog_cycles = 6000;
    drive_registers = 1;
    register_percent = 8;
    register_writes = 1;
    overlap_percent = 5;
    error_percent = 5;
    reserved_percent = 20;
    start_traffic();
    for (int phase = 0; phase < 6; phase++) begin
      int rates [3] = '{40, 80, 100};
      int handle_rates [4] = '{10, 50, 100, 100};
      int pair_rates [3] = '{0, 10, 30};
      write_percent = rates[random_below(3)];
      handle_percent = handle_rates[random_below(4)];
      read_percent = rates[random_below(3)];
      pair_percent = pair_rates[random_below(3)];
      full_beats = chance(30);
      wait_cycles(400);
    end

    // Handle backpressure until both queues are full
    write_percent = 0;
    read_percent = 100;
    pair_percent = 0;
    wait_cycles(400);
    handle_percent = 0;
    write_percent = 100;
    wait_cycles(80);
    for (int port = 0; port < 2; port++)
      if (writes_waiting[port].size() != HANDLE_QUEUE)
        fail($sformatf("port %0d stopped with %0d handles queued while hd%0d_ready was low, the queue holds 16",
                       port, writes_waiting[port].size(), port));
    handle_percent = 100;
    wait_cycles(100);
    finish_test();
  endtask

  // Handle choice for freeing rows
  function automatic bit take_freeing_handle(int bank, output handle_t handle);
    for (int pass = 0; pass < 3; pass++)
      for (int index = 0; index < pool[bank].size(); index++) begin
        handle_t candidate;
        candidate = pool[bank][index];
        if ((pass == 0 && read_frees_row(candidate)) ||
            (pass == 1 && !row_open[bank][handle_row(candidate)]) || pass == 2) begin
          handle = candidate;
          pool[bank].delete(index);
          return 1;
        end
      end
    return 0;
  endfunction

  // Raise banks to target free rows
  task automatic raise_banks(int count, int target);
    int chosen [$];
    for (int bank = 0; bank < num_banks; bank++)
      if (free_rows[bank] >= RESERVE_ROWS)
        chosen.push_back(bank);
    while (chosen.size() < count) begin
      int best;
      best = -1;
      for (int bank = 0; bank < num_banks; bank++) begin
        bit taken;
        taken = 0;
        foreach (chosen[index])
          if (chosen[index] == bank)
            taken = 1;
        if (!taken && (best < 0 || free_rows[bank] > free_rows[best]))
          best = bank;
      end
      chosen.push_back(best);
    end
    foreach (chosen[index]) begin
      int bank;
      int reads;
      bank = chosen[index];
      reads = 0;
      while (free_rows[bank] < target && reads < 64) begin
        handle_t handle;
        if (!take_freeing_handle(bank, handle))
          break;
        read_one(handle);
        reads++;
        while (ops.size() > 0)
          @(negedge clk);
      end
    end
  endtask

  // Write port turns, three eligible banks
  task automatic check_turns();
    int order [$];
    int left [2];
    drive_writes = 0;
    left = '{2, 2};
    for (int port = 0; port < 2; port++)
      wr_data[port] = make_beat(port);
    wr_valid = 2'b11;
    for (int step = 0; step < 12 && order.size() < 4; step++) begin
      @(negedge clk);
      if (wr_taken == 2'b11)
        fail("both write ports took a beat in one cycle with three eligible banks");
      for (int port = 0; port < 2; port++)
        if (wr_taken[port]) begin
          order.push_back(port);
          left[port]--;
          if (left[port] > 0)
            wr_data[port] = make_beat(port);
          else
            wr_valid[port] = 1'b0;
        end
    end
    if (order.size() < 2)
      fail($sformatf("only %0d beats taken with three eligible banks", order.size()));
    for (int index = 1; index < order.size(); index++)
      if (order[index] == order[index - 1])
        fail($sformatf("write port %0d took two turns in a row with three eligible banks", order[index]));
    drive_writes = 1;
    write_percent = 0;
    stop_writes();
  endtask

  // Near-full buffer
  task automatic test_fill();
    int histogram [MAX_BANKS + 1];
    watchdog_cycles = 8000;
    single_percent = 60;
    error_percent = 2;
    drive_handles = 1;
    handle_percent = 100;
    drive_writes = 1;
    write_percent = 100;
    while (ready_low_run < 40 && cycle < 7000)
      @(negedge clk);
    if (ready_low_run < 40)
      fail("the buffer never stopped taking writes");
    write_percent = 0;
    while (writes_waiting[0].size() + writes_waiting[1].size() > 0 || ops.size() > 0)
      @(negedge clk);
    wait_cycles(SETTLE_CYCLES + 4);
    $display("NOTE cycle %0d: full with %0d handles, free rows %0d %0d %0d %0d %0d %0d %0d %0d", cycle,
             pool_size(), free_rows[0], free_rows[1], free_rows[2], free_rows[3], free_rows[4], free_rows[5],
             free_rows[6], free_rows[7]);
    check_write_readies("full buffer");

    // Mixed fragments rotate every open entry through the row range
    for (int bank = 0; bank < num_banks; bank++)
      for (int entry = 0; entry < OPEN_ROWS; entry++)
        if (entry_ones[bank][entry] != 8'hff || entry_zeros[bank][entry] != 8'hff)
          fail($sformatf("fill stimulus: open entry %0d of bank %0d took writes only in rows with bits %08b set and %08b clear",
                         entry, bank, entry_ones[bank][entry], entry_zeros[bank][entry]));
    for (int bank = 0; bank < num_banks; bank++)
      reg_read(REG_FREE_ROWS + 8'(bank));
    reg_read(REG_ELIGIBLE);

    // One bank more at a time, up to four eligible. The beat still offered
    // from the fill is taken once three banks are eligible.
    for (int count = banks_eligible() + 1; count <= 4; count++) begin
      raise_banks(count, 6);
      if (count >= 3) begin
        stop_writes();
        raise_banks(count, 6);
        wait_quiet();
      end else begin
        wait_cycles(SETTLE_CYCLES + 4);
      end
      reg_read(REG_ELIGIBLE);
      if (banks_eligible() != count)
        fail($sformatf("could not set up %0d eligible banks, %0d are", count, banks_eligible()));
      check_write_readies($sformatf("%0d eligible banks", count));
      if (count == 3)
        check_turns();
    end

    // Reads on the eligible banks while both ports write
    drive_writes = 1;
    write_percent = 100;
    drive_reads = 1;
    read_percent = 100;
    read_eligible_only = 1;
    for (int bank = 0; bank <= MAX_BANKS; bank++)
      histogram[bank] = 0;
    repeat (300) begin
      @(negedge clk);
      histogram[banks_eligible()]++;
    end
    $display("NOTE cycles with 0 to 8 eligible banks: %0d %0d %0d %0d %0d %0d %0d %0d %0d", histogram[0],
             histogram[1], histogram[2], histogram[3], histogram[4], histogram[5], histogram[6], histogram[7],
             histogram[8]);
    read_eligible_only = 0;
    finish_test();
  endtask

  // Wrapping handle over live slots
  function automatic bit wrap_live(int bank, int row, int slot);
    logic [15:0] doubled;
    doubled = {live[bank][row], live[bank][row]};
    return &doubled[slot +: 4];
  endfunction

  function automatic int highest_free_row(int bank);
    for (int row = ROWS - 1; row >= 0; row--)
      if (live[bank][row] == 0 && !row_open[bank][row])
        return row;
    return -1;
  endfunction

  function automatic handle_t take(int bank);
    if (pool[bank].size() == 0) begin
      fail($sformatf("testbench has no handle left in bank %0d", bank));
      return make_handle(bank, 0, 0, 1);
    end
    return pool[bank].pop_front();
  endfunction

  task automatic preload(int beats);
    drive_handles = 1;
    handle_percent = 100;
    drive_writes = 1;
    write_percent = 100;
    write_budget = beats;
    while (write_budget != 0 || wr_valid != 0)
      @(negedge clk);
    drive_writes = 0;
    write_budget = -1;
    while (writes_waiting[0].size() + writes_waiting[1].size() > 0)
      @(negedge clk);
  endtask

  // Same-bank pairs and far and near banks
  task automatic test_pairs();
    int far_near [8][2] = '{'{6, 1}, '{3, 4}, '{7, 0}, '{2, 5}, '{6, 0}, '{0, 6}, '{7, 1}, '{1, 7}};
    watchdog_cycles = 2500;
    preload(480);
    drive_reads = 0;

    for (int bank = 0; bank < num_banks; bank++) begin
      read_pair(take(bank), 1, take(bank), 1);
      read_pair(take(bank), 1, take(bank), 1);
    end
    for (int bank = 0; bank < num_banks; bank++) begin
      int other;
      other = (bank + 3) % num_banks;
      read_pair(take(bank), 1, take(bank), 1);
      read_pair(take(bank), 1, take(other), 1);
      read_pair(take(bank), 1, take(bank), 1);
      read_pair(take(other), 1, take(bank), 1);
      read_pair(take(bank), 1, take(bank), 1);
      wait_cycles(1);
      read_pair(take(bank), 1, take(other), 1);
    end
    wait_quiet();
    reg_read(REG_COUNTERS + CNT_HELD);

    for (int round = 0; round < 4; round++)
      foreach (far_near[step])
        read_pair(take(far_near[step][0]), 1, take(far_near[step][1]), 1);
    wait_quiet();

    // Random pairs with writes running
    start_traffic();
    pair_percent = 40;
    read_after = 16;
    wait_cycles(300);
    finish_test();
  endtask

  // Free-row search deep in a bank
  localparam int GROUP_ROWS = 16;

  function automatic int lowest_free_row_of_all();
    int lowest;
    lowest = ROWS;
    for (int bank = 0; bank < num_banks; bank++) begin
      int row;
      row = lowest_free_row(bank);
      if (row >= 0 && row < lowest)
        lowest = row;
    end
    return lowest;
  endfunction

  function automatic bit open_and_full(int bank, int row);
    for (int entry = 0; entry < OPEN_ROWS; entry++)
      if (entry_valid[bank][entry] && entry_row[bank][entry] == row)
        return entry_tail[bank][entry] == SLOTS;
    return 0;
  endfunction

  function automatic string open_rows_text(int bank);
    string text;
    text = "";
    for (int entry = 0; entry < OPEN_ROWS; entry++)
      text = {text, entry_valid[bank][entry] ? $sformatf(" %0d", entry_row[bank][entry]) : " -"};
    return text;
  endfunction

  task automatic wait_model();
    while (writes_waiting[0].size() + writes_waiting[1].size() > 0 || ops.size() > 0)
      @(negedge clk);
  endtask

  // The model takes a read when its request is taken, three cycles before the
  // bank does, and the steer ranks the banks on free-row counts two cycles
  // older still. Beats that rely on the ranking therefore wait six cycles
  // after the last read.
  task automatic wait_after_reads();
    wait_model();
    wait_cycles(6);
  endtask

  task automatic write_one();
    wr_data[0] = make_beat(0);
    wr_valid[0] = 1'b1;
    do
      @(negedge clk);
    while (!wr_taken[0]);
    wr_valid[0] = 1'b0;
    wait_model();
  endtask

  task automatic read_row(int bank, int row);
    handle_t handles [$];
    for (int index = pool[bank].size() - 1; index >= 0; index--)
      if (handle_row(pool[bank][index]) == row) begin
        handles.push_back(pool[bank][index]);
        pool[bank].delete(index);
      end
    foreach (handles[index])
      read_one(handles[index]);
  endtask

  // Full beats at both ports until no bank has a free row up to the given one
  task automatic fill_through(int row);
    drive_writes = 1;
    write_percent = 100;
    while (lowest_free_row_of_all() <= row)
      @(negedge clk);
    stop_writes();
    wait_model();
  endtask

  // Open row emptied by reads
  task automatic empty_open_row(int row);
    int bank;
    int tries;
    string previous;
    fill_through(row + 2);

    // Free the row and the one above it in the least filled bank, which the
    // steer then prefers for every single beat
    bank = -1;
    for (int candidate = 0; candidate < num_banks; candidate++)
      if (!row_open[candidate][row] && !row_open[candidate][row + 1] && live[candidate][row] == 8'hff &&
          live[candidate][row + 1] == 8'hff && (bank < 0 || free_rows[candidate] > free_rows[bank]))
        bank = candidate;
    if (bank < 0) begin
      fail($sformatf("row search stimulus: no bank has rows %0d and %0d closed and full", row, row + 1));
      return;
    end
    read_row(bank, row);
    read_row(bank, row + 1);
    wait_after_reads();

    // Reopen the row and fill it
    tries = 0;
    while (!open_and_full(bank, row) && tries < 6) begin
      write_one();
      tries++;
    end
    if (!open_and_full(bank, row)) begin
      fail($sformatf("row search stimulus: bank %0d did not reopen and fill row %0d, open rows%s", bank, row,
                     open_rows_text(bank)));
      return;
    end

    // Empty it while it stays open, then open the next row. The row above
    // is the lowest free one, and the emptied row must not be chosen.
    read_row(bank, row);
    wait_after_reads();
    previous = open_rows_text(bank);
    tries = 0;
    while (open_rows_text(bank) == previous && tries < 4) begin
      write_one();
      tries++;
    end
    $display("NOTE bank %0d: open rows%s with row %0d empty, then%s", bank, previous, row, open_rows_text(bank));
    if (open_rows_text(bank) == previous)
      fail($sformatf("row search stimulus: bank %0d opened no row after row %0d was emptied", bank, row));
  endtask

  // Freed row below full groups. With its lowest free row in group 13, every
  // bank frees a row in a lower group, group 5 in bank 0 and a different one
  // in each other bank, and must reuse that row next.
  task automatic free_low_rows();
    int freed [MAX_BANKS];
    int waited;
    bit done;
    fill_through(13 * GROUP_ROWS - 1);
    for (int bank = 0; bank < num_banks; bank++) begin
      int group;
      if (lowest_free_row(bank) >= 14 * GROUP_ROWS)
        fail($sformatf("row search stimulus: bank %0d has no free row in group 13", bank));
      group = (5 + 3 * bank) % 13;
      freed[bank] = -1;
      for (int row = group * GROUP_ROWS; row < (group + 1) * GROUP_ROWS && freed[bank] < 0; row++)
        if (!row_open[bank][row] && live[bank][row] == 8'hff)
          freed[bank] = row;
      if (freed[bank] < 0)
        fail($sformatf("row search stimulus: bank %0d has no closed full row in group %0d", bank, group));
      else
        read_row(bank, freed[bank]);
    end
    wait_after_reads();

    drive_writes = 1;
    write_percent = 100;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      done = 1;
      for (int bank = 0; bank < num_banks; bank++)
        if (freed[bank] >= 0 && live[bank][freed[bank]] == 0)
          done = 0;
    end while (!done && waited < 200);
    stop_writes();
    wait_model();
    for (int bank = 0; bank < num_banks; bank++)
      if (freed[bank] >= 0 && live[bank][freed[bank]] == 0)
        fail($sformatf("bank %0d did not reuse its freed row %0d, open rows%s", bank, freed[bank],
                       open_rows_text(bank)));
  endtask

  // The mutant check of pb_bank found no run that reached these cases: the
  // held bit of rows 137 and 173, and group 13 passing over a free row in
  // group 5. The writes are full beats, so that every row takes two and the
  // banks reach group 13 in about 1,700 cycles. The buffer is not drained at
  // the end, because reading its 3,400 beats back would double the run.
  task automatic test_row_search();
    watchdog_cycles = 3000;
    full_beats = 1;
    drive_handles = 1;
    handle_percent = 100;
    empty_open_row(137);
    empty_open_row(173);
    free_low_rows();
    take_registers();
    sweep_registers();
    check_write_readies("at rest");
    end_run();
  endtask

  // Two neighbouring live fragments
  function automatic bit find_neighbours(output handle_t first, output handle_t second);
    for (int bank = 0; bank < num_banks; bank++)
      for (int index = 0; index < pool[bank].size(); index++)
        for (int other = 0; other < pool[bank].size(); other++)
          if (handle_row(pool[bank][other]) == handle_row(pool[bank][index]) &&
              handle_slot(pool[bank][other]) == handle_slot(pool[bank][index]) + handle_slots(pool[bank][index]) &&
              handle_slots(pool[bank][index]) + handle_slots(pool[bank][other]) <= 4) begin
            first = pool[bank][index];
            second = pool[bank][other];
            pool[bank].delete(index > other ? index : other);
            pool[bank].delete(index > other ? other : index);
            return 1;
          end
    return 0;
  endfunction

  // Bad handles
  task automatic test_bad_handles();
    handle_t first;
    handle_t second;
    handle_t stale [$];
    handle_t fresh [$];
    int coincident;
    int row;
    int wrapped;
    watchdog_cycles = 2000;

    // Beats with ingress parity errors are stored poisoned
    error_percent = 30;
    preload(80);
    error_percent = 0;
    wait_quiet();
    reg_read(REG_COUNTERS + CNT_INGRESS_PARITY);

    // A double read, and a read across a read fragment and a live one
    if (find_neighbours(first, second)) begin
      read_one(first);
      wait_quiet();
      read_one(first);
      wait_quiet();
      read_one(make_handle(handle_bank(first), handle_row(first), handle_slot(first),
                           handle_slots(first) + handle_slots(second)));
      wait_quiet();
      read_one(second);
    end else begin
      fail("testbench found no row with two neighbouring fragments");
    end
    wait_quiet();

    // Never issued: a free row and the free tail of an open row
    for (int bank = 0; bank < num_banks; bank++) begin
      row = highest_free_row(bank);
      if (row >= 0)
        read_one(make_handle(bank, row, 0, 4));
      for (int entry = 0; entry < OPEN_ROWS; entry++)
        if (entry_valid[bank][entry] && entry_tail[bank][entry] < SLOTS)
          read_one(make_handle(bank, entry_row[bank][entry], entry_tail[bank][entry], 1));
    end
    wait_quiet();

    // A handle past slot 7 is bad even where the slots it would wrap onto are live
    wrapped = 0;
    for (int bank = 0; bank < num_banks && wrapped < 4; bank++)
      for (row = 0; row < ROWS && wrapped < 4; row++)
        for (int slot = 5; slot < 8; slot++)
          if (wrapped < 4 && wrap_live(bank, row, slot)) begin
            read_one({16'h0000, 2'd3, 3'(slot), 8'(row), 3'(bank)});
            wrapped++;
          end
    $display("NOTE %0d wrapping handles read", wrapped);
    wait_quiet();
    reg_read(REG_COUNTERS + CNT_BAD_HANDLE);
    reg_read(REG_COUNTERS + CNT_READ_PARITY);

    // Writes still land at the tails that the bad reads named
    preload(16);
    wait_quiet();
    drive_reads = 1;
    read_percent = 100;
    while (pool_size() > 0)
      @(negedge clk);
    stop_reads();
    wait_quiet();

    // Handles from before rst_n, read in the first cycle after it. Enough
    // full beats go to every bank to fill its four open entries, so rows
    // 0 to 3 are opened again after the second reset while the entries
    // still hold them from before it.
    full_beats = 1;
    clk_reset(16);
    wait_cycles(2);
    for (int bank = 0; bank < num_banks; bank++)
      reg_read(REG_FREE_ROWS + 8'(bank));
    preload(96);
    wait_quiet();
    for (int bank = 0; bank < num_banks; bank++)
      while (pool[bank].size() > 0)
        stale.push_back(pool[bank].pop_front());
    @(negedge clk);
    rst_n = 1'b0;
    drive_writes = 1;
    write_percent = 100;
    write_budget = 2;
    wait_cycles(16);
    rst_n = 1'b1;
    wait_reset_done();
    rq_handle[0] = stale[0];
    rq_handle[1] = stale[stale.size() - 1];
    rq_valid = 2'b11;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_COUNTERS + CNT_BAD_HANDLE;
    @(negedge clk);
    reg_req = 1'b0;
    if (rq_taken != 2'b11 || wr_taken != 2'b11)
      fail("the first cycle out of reset took no request or write");
    rq_valid = 2'b00;

    // A stale handle that equals a new one reads the new beat
    write_budget = 94;
    while (write_budget != 0 || wr_valid != 0)
      @(negedge clk);
    drive_writes = 0;
    write_budget = -1;
    wait_quiet();
    coincident = 0;
    for (int bank = 0; bank < num_banks; bank++)
      while (pool[bank].size() > 0)
        fresh.push_back(pool[bank].pop_front());
    foreach (fresh[index]) begin
      bit old;
      old = 0;
      foreach (stale[other])
        if (stale[other] == fresh[index])
          old = 1;
      if (old) begin
        read_one(fresh[index]);
        coincident++;
      end
    end
    if (coincident == 0)
      fail("no handle from before rst_n equals a new one");
    wait_quiet();
    foreach (fresh[index])
      read_one(fresh[index]);
    wait_quiet();
    reg_read(REG_COUNTERS + CNT_BAD_HANDLE);
    $display("NOTE %0d stale handles matched new ones", coincident);
    finish_test();
  endtask

  // Register port
  task automatic test_registers();
    logic [7:0] read_only [$] = '{8'h00, 8'h01, 8'h02, 8'h08, 8'h0f, 8'h20, 8'h03, 8'h04, 8'h18, 8'h21, 8'h24,
                                  8'h80, 8'hff};
    struct packed { logic write; logic [7:0] addr; } overlap [9];
    watchdog_cycles = 2500;
    take_registers();
    read_all_registers();
    foreach (read_only[index])
      reg_write_to(read_only[index], random32());
    read_all_registers();

    // reg_req held high: only every third request is taken
    start_traffic();
    read_after = 8;
    wait_cycles(50);
    overlap = '{'{0, 8'h10}, '{1, 8'h10}, '{1, 8'h11}, '{0, 8'h11}, '{1, 8'h10}, '{0, 8'h00},
                '{1, 8'h12}, '{1, 8'h11}, '{0, 8'h01}};
    while (!(cycle + 1 > reg_last_accept + 2))
      @(negedge clk);
    foreach (overlap[step]) begin
      reg_req = 1'b1;
      reg_write = overlap[step].write;
      reg_addr = overlap[step].addr;
      reg_wdata = random32();
      @(negedge clk);
    end
    reg_req = 1'b0;
    wait_cycles(3);
    for (int counter = 0; counter < NUM_COUNTERS; counter++)
      reg_read(REG_COUNTERS + 8'(counter));

    // Counters read and cleared while they count
    pair_percent = 20;
    error_percent = 10;
    for (int step = 0; step < 80; step++) begin
      int choice;
      choice = random_below(10);
      if (choice < 4)
        reg_write_to(REG_COUNTERS + 8'(random_below(NUM_COUNTERS)), random32());
      else if (choice < 8)
        reg_read(REG_COUNTERS + 8'(random_below(NUM_COUNTERS)));
      else
        reg_read(register_list[random_below(register_list.size())]);
      wait_cycles(random_below(4));
    end

    // Requests get no acknowledge until the reset has left the logic, and
    // the first cycle after it takes one
    @(negedge clk);
    rst_n = 1'b0;
    for (int step = 0; step < 16 || in_reset; step++) begin
      if (step == 16)
        rst_n = 1'b1;
      reg_req = 1'b1;
      reg_write = chance(50);
      reg_addr = register_list[random_below(register_list.size())];
      reg_wdata = random32();
      @(negedge clk);
    end
    reg_req = 1'b0;
    reg_read(REG_COUNTERS + CNT_WR0);
    wait_cycles(20);
    read_all_registers();
    finish_test();
  endtask

  // Access in the first cycle after rst_n
  task automatic first_cycle_after_reset(int length, bit with_stale);
    handle_t stale [2];
    int banks [$];
    for (int bank = 0; bank < num_banks; bank++)
      if (pool[bank].size() > 0)
        banks.push_back(bank);
    if (with_stale && banks.size() >= 2) begin
      stale[0] = pool[banks[0]][0];
      stale[1] = pool[banks[1]][0];
    end else begin
      stale[0] = make_handle(0, 5, 0, 4);
      stale[1] = make_handle(1, 5, 0, 4);
    end
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length - 1);
    drive_reads = 0;
    drive_registers = 0;
    @(negedge clk);
    rst_n = 1'b1;
    rq_valid = 2'b00;
    reg_req = 1'b0;
    wait_reset_done();
    rq_handle[0] = stale[0];
    rq_handle[1] = stale[1];
    rq_valid = 2'b11;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_SENSOR;
    @(negedge clk);
    if (rq_taken != 2'b11)
      fail("the first cycle out of reset took no read request");
    reg_req = 1'b0;
    rq_valid = 2'b00;
    drive_reads = 1;
    drive_registers = 1;
  endtask

  // SENSOR read in the first cycle after sens_rst_n
  task automatic sensor_read_after_reset(int length);
    drive_registers = 0;
    sens_reset(length);
    wait_sensor_edge_clk();
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_SENSOR;
    @(negedge clk);
    reg_req = 1'b0;
    wait_cycles(2);
    drive_registers = 1;
  endtask

  // Resets in mid-traffic
  task automatic test_resets();
    watchdog_cycles = 5000;
    drive_registers = 1;
    register_percent = 10;
    error_percent = 3;
    pair_percent = 10;
    start_traffic();
    handle_percent = 80;
    read_after = 8;
    wait_cycles(300);
    first_cycle_after_reset(16, 1);
    wait_cycles(300);

    // sens_rst_n alone, with SENSOR polled through it
    drive_registers = 0;
    poll_sensor = 1;
    wait_cycles(200);
    poll_sensor = 0;
    wait_cycles(3);
    sensor_read_after_reset(2);
    poll_sensor = 1;
    wait_cycles(500);
    poll_sensor = 0;
    wait_cycles(3);
    drive_registers = 1;

    // Both at their minimum length from one sensor edge
    @(negedge sens_clk);
    fork_both_resets(16, 2);
    wait_cycles(200);

    // Longer resets that overlap each other
    @(negedge sens_clk);
    sens_rst_n = 1'b0;
    wait_cycles(30);
    first_cycle_after_reset(40, 1);
    wait_cycles(60);
    sens_rst_n = 1'b1;
    poll_sensor = 1;
    drive_registers = 0;
    wait_cycles(400);
    poll_sensor = 0;
    wait_cycles(3);
    drive_registers = 1;
    wait_cycles(100);
    finish_test();
  endtask

  // Both resets from now
  task automatic fork_both_resets(int length, int sens_length);
    int sens_left;
    sens_rst_n = 1'b0;
    sens_left = sens_length;
    first_cycle_after_reset_inline(length);
    while (sens_left > 0) begin
      @(negedge sens_clk);
      sens_left--;
    end
    sens_rst_n = 1'b1;
  endtask

  task automatic first_cycle_after_reset_inline(int length);
    rst_n = 1'b0;
    wait_cycles(length - 1);
    drive_reads = 0;
    drive_registers = 0;
    @(negedge clk);
    rst_n = 1'b1;
    rq_valid = 2'b00;
    reg_req = 1'b0;
    wait_reset_done();
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_SENSOR;
    @(negedge clk);
    reg_req = 1'b0;
    drive_reads = 1;
    drive_registers = 1;
  endtask

  task automatic wait_sensor_count(int count);
    while (!(sensor_in_reset == 0 && sensor_edges_since_reset >= count)) begin
      @(posedge sens_clk);
      #1.0;
    end
  endtask

  // Waits for the falling clk edge before the rising clk edge that is
  // offset edges after the first one following the next sensor copy
  task automatic wait_copy(int offset);
    real copy_time;
    do begin
      @(posedge sens_clk);
      #1.0;
    end while (!(sensor_in_reset == 0 && sensor_edges_since_reset + 1 >= COPY_FIRST &&
                 (sensor_edges_since_reset + 1 - COPY_FIRST) % COPY_PERIOD == 0));
    copy_time = sens_edge_time + 20.0;
    do
      @(negedge clk);
    while (!($realtime + period_ns / 2.0 > copy_time + offset * period_ns &&
             $realtime + period_ns / 2.0 <= copy_time + (offset + 1) * period_ns));
  endtask

  // sens_rst_n around a copy
  task automatic sens_reset_at_copy(int offset, int length);
    do begin
      @(posedge sens_clk);
      #1.0;
    end while (!(sensor_in_reset == 0 && sensor_edges_since_reset + 1 - offset >= COPY_FIRST &&
                 (sensor_edges_since_reset + 1 - offset - COPY_FIRST) % COPY_PERIOD == 0));
    @(negedge sens_clk);
    sens_rst_n = 1'b0;
    repeat (length) @(negedge sens_clk);
    sens_rst_n = 1'b1;
  endtask

  // Sensor crossing
  task automatic test_sensor();
    watchdog_cycles = 10000;
    drive_handles = 1;
    handle_percent = 100;
    drive_writes = 1;
    write_percent = 20;
    drive_reads = 1;
    read_percent = 20;
    poll_sensor = 1;

    wait_sensor_count(38);
    $display("NOTE synchronizer delays left:%s", sensor_choices());

    // After an even and after an odd number of copies
    @(negedge sens_clk);
    sens_rst_n = 1'b0;
    repeat (2) @(negedge sens_clk);
    sens_rst_n = 1'b1;
    wait_sensor_count(54);
    @(negedge sens_clk);
    sens_rst_n = 1'b0;
    repeat (3) @(negedge sens_clk);
    sens_rst_n = 1'b1;

    // rst_n released after the flag has been 1 for a while
    wait_sensor_count(COPY_FIRST + 5);
    clk_reset(60);
    wait_sensor_count(COPY_FIRST + 16 + 12);
    clk_reset(200);

    // rst_n from each clk cycle around a transfer, counted where the
    // reset reaches the logic two edges after the pin
    for (int offset = -3; offset < 8; offset++) begin
      wait_copy(offset);
      rst_n = 1'b0;
      wait_cycles(16);
      rst_n = 1'b1;
    end

    // sens_rst_n from the sensor edge before, at and after a copy
    for (int offset = -1; offset < 2; offset++)
      sens_reset_at_copy(offset, 2);

    // Both resets in one transfer
    wait_copy(1);
    rst_n = 1'b0;
    @(negedge sens_clk);
    sens_rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    @(negedge sens_clk);
    sens_rst_n = 1'b1;
    wait_sensor_count(COPY_FIRST + 4);
    wait_cycles(20);
    poll_sensor = 0;
    finish_test();
  endtask

`ifdef PB_BENCH_DEPOSIT
`include "pb_top_deposit.svh"
`endif

  initial begin
    for (int port = 0; port < 2; port++) begin
      wr_data[port] = '0;
      rq_handle[port] = '0;
      hd_before[port] = '0;
      hd_last_taken[port] = -100;
      hd_offered[port] = 0;
      packet_left[port] = 0;
      writes_taken[port] = 0;
      beats_seen[port] = 0;
      max_waiting[port] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    random_seed(seed);
    reset_banks(0);
    sensor_init();
    $display("NOTE test %s seed %0d", test_name, seed);

    power_up();
    read_config();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "fill": test_fill();
      "pairs": test_pairs();
      "row_search": test_row_search();
      "bad_handles": test_bad_handles();
      "registers": test_registers();
      "resets": test_resets();
      "sensor": test_sensor();
`ifdef PB_BENCH_DEPOSIT
      "counter_carry": test_counter_carry();
`endif
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
