// Reference model of Firecrest-PB for the top-level testbench

package pb_ref_pkg;

  // Sizes
  localparam int MAX_BANKS = 8;
  localparam int ROWS = 256;
  localparam int SLOTS = 8;
  localparam int OPEN_ROWS = 4;
  localparam int HANDLE_QUEUE = 16;
  localparam int RESERVE_ROWS = 4;

  // Pipeline offsets from cycle 0
  localparam int BANK_OFFSET = 2;
  localparam int HANDLE_LATENCY = 5;
  localparam int READ_LATENCY = 7;
  localparam int HELD_LATENCY = 8;

  // A write may still reach a bank up to this many cycles after its flag
  // dropped, because the flag and the steer are pipelined.
  localparam int STEER_SLACK = 10;

  // Writes that may still reach a bank after its flag dropped
  localparam int LATE_WRITES = 6;

  // ELIGIBLE and FREE_ROWS are compared exactly only this long after the
  // last bank operation, because their register path is not specified.
  localparam int SETTLE_CYCLES = 12;

  typedef logic [551:0] beat_t;
  typedef logic [31:0] handle_t;

  // Registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_ELIGIBLE = 8'h02;
  localparam logic [7:0] REG_FREE_ROWS = 8'h08;
  localparam logic [7:0] REG_COUNTERS = 8'h10;
  localparam logic [7:0] REG_SENSOR = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h5042_0001;

  localparam int CNT_WR0 = 0;
  localparam int CNT_WR1 = 1;
  localparam int CNT_RD0 = 2;
  localparam int CNT_RD1 = 3;
  localparam int CNT_INGRESS_PARITY = 4;
  localparam int CNT_READ_PARITY = 5;
  localparam int CNT_BAD_HANDLE = 6;
  localparam int CNT_HELD = 7;
  localparam int NUM_COUNTERS = 8;

  // Cycles in which events are counted: writes and held requests from
  // the cycle in which they are taken, reads from the one in which the beat
  // is on the read port
  localparam int WRITE_COUNTED = 2;
  localparam int INGRESS_ERROR_COUNTED = 3;
  localparam int HELD_COUNTED = 2;
  localparam int READ_COUNTED = 1;

  // A power of two, because Verilator 5.046 mishandles arrays of queues of
  // other sizes
  localparam int COUNT_LOGS = 8;

  // Run state
  int num_banks = MAX_BANKS;
  int cycle_now = 0;
  int errors = 0;
  int first_error_cycle = -1;

  function automatic void fail(string what);
    if (errors == 0)
      first_error_cycle = cycle_now;
    errors++;
    $display("ERROR cycle %0d: %s", cycle_now, what);
  endfunction

  // Random numbers, the same in every simulator
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void random_seed(int seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Beat format
  function automatic int beat_bytes(beat_t beat);
    if (beat[545] === 1'b1)
      return 64 - int'(beat[551:546]);
    return 64;
  endfunction

  function automatic int beat_slots(beat_t beat);
    return (beat_bytes(beat) + 15) / 16;
  endfunction

  function automatic logic word_parity(beat_t beat, int word);
    return ^beat[16*word +: 16];
  endfunction

  function automatic bit ingress_error(beat_t beat);
    for (int word = 0; word < 8 * beat_slots(beat); word++)
      if (beat[512 + word] !== word_parity(beat, word))
        return 1;
    return 0;
  endfunction

  // Beat of a good read
  function automatic beat_t stored_beat(beat_t written);
    beat_t beat;
    int slots;
    bit poison;
    beat = '0;
    slots = beat_slots(written);
    poison = ingress_error(written);
    for (int word = 0; word < 8 * slots; word++) begin
      beat[16*word +: 16] = written[16*word +: 16];
      beat[512 + word] = word_parity(written, word) ^ poison;
    end
    beat[544] = written[544];
    beat[545] = written[545];
    if (written[545])
      beat[551:546] = written[551:546];
    return beat;
  endfunction

  function automatic beat_t bad_handle_beat();
    beat_t beat;
    beat = '0;
    beat[543:512] = '1;
    return beat;
  endfunction

  // Handle format
  function automatic int handle_bank(handle_t handle);
    return int'(handle[2:0]);
  endfunction

  function automatic int handle_row(handle_t handle);
    return int'(handle[10:3]);
  endfunction

  function automatic int handle_slot(handle_t handle);
    return int'(handle[13:11]);
  endfunction

  function automatic int handle_slots(handle_t handle);
    return int'(handle[15:14]) + 1;
  endfunction

  function automatic handle_t make_handle(int bank, int row, int slot, int slots);
    handle_t handle;
    handle = '0;
    handle[2:0] = 3'(bank);
    handle[10:3] = 8'(row);
    handle[13:11] = 3'(slot);
    handle[15:14] = 2'(slots - 1);
    return handle;
  endfunction

  function automatic string handle_text(handle_t handle);
    return $sformatf("%08h (bank %0d row %0d slot %0d count %0d)", handle, handle[2:0],
                     handle[10:3], handle[13:11], handle[15:14]);
  endfunction

  function automatic int slot_key(int bank, int row, int slot);
    return (bank * ROWS + row) * SLOTS + slot;
  endfunction

  function automatic logic [7:0] slot_mask(int slot, int slots);
    logic [15:0] wide;
    wide = ((16'd1 << slots) - 16'd1) << slot;
    return wide[7:0];
  endfunction

  // Bank state
  logic [7:0] live [MAX_BANKS][ROWS];
  logic [7:0] offered [MAX_BANKS][ROWS];
  bit row_open [MAX_BANKS][ROWS];
  bit entry_valid [MAX_BANKS][OPEN_ROWS];
  int entry_row [MAX_BANKS][OPEN_ROWS];
  int entry_tail [MAX_BANKS][OPEN_ROWS];
  int free_rows [MAX_BANKS];
  int low_since [MAX_BANKS];
  int late_writes [MAX_BANKS];
  int last_op_cycle [MAX_BANKS];
  int last_change_cycle = -1000;
  int free_history_cycle [MAX_BANKS][$];
  int free_history_value [MAX_BANKS][$];
  int lowest_history_cycle [MAX_BANKS][$];
  int lowest_history_row [MAX_BANKS][$];

  // Row bits that each open entry held when a write extended it
  logic [OPEN_ROWS-1:0][7:0] entry_ones [MAX_BANKS] = '{default: '0};
  logic [OPEN_ROWS-1:0][7:0] entry_zeros [MAX_BANKS] = '{default: '0};

  // Stored fragments, by bank, row and first slot
  beat_t stored [MAX_BANKS * ROWS * SLOTS];
  int stored_slots [MAX_BANKS * ROWS * SLOTS];
  bit stored_poison [MAX_BANKS * ROWS * SLOTS];

  localparam int NEVER = 1 << 30;

  function automatic int lowest_free_row(int bank);
    for (int row = 0; row < ROWS; row++)
      if (live[bank][row] == 0 && !row_open[bank][row])
        return row;
    return -1;
  endfunction

  function automatic void note_bank(int bank, int cycle);
    free_history_cycle[bank].push_back(cycle);
    free_history_value[bank].push_back(free_rows[bank]);
    if (free_history_cycle[bank].size() > 32) begin
      void'(free_history_cycle[bank].pop_front());
      void'(free_history_value[bank].pop_front());
    end
    lowest_history_cycle[bank].push_back(cycle);
    lowest_history_row[bank].push_back(lowest_free_row(bank));
    if (lowest_history_cycle[bank].size() > 8) begin
      void'(lowest_history_cycle[bank].pop_front());
      void'(lowest_history_row[bank].pop_front());
    end
    if (free_rows[bank] < RESERVE_ROWS) begin
      if (low_since[bank] == NEVER)
        low_since[bank] = cycle;
    end else begin
      low_since[bank] = NEVER;
      late_writes[bank] = 0;
    end
    last_change_cycle = cycle;
  endfunction

  function automatic void reset_banks(int cycle);
    for (int bank = 0; bank < MAX_BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        live[bank][row] = '0;
        offered[bank][row] = '0;
        row_open[bank][row] = 0;
      end
      for (int entry = 0; entry < OPEN_ROWS; entry++) begin
        entry_valid[bank][entry] = 0;
        entry_row[bank][entry] = 0;
        entry_tail[bank][entry] = 0;
      end
      free_rows[bank] = ROWS;
      low_since[bank] = NEVER;
      late_writes[bank] = 0;
      last_op_cycle[bank] = -1000;
      free_history_cycle[bank].delete();
      free_history_value[bank].delete();
      lowest_history_cycle[bank].delete();
      lowest_history_row[bank].delete();
      note_bank(bank, cycle);
    end
  endfunction

  function automatic int banks_eligible();
    int count;
    count = 0;
    for (int bank = 0; bank < num_banks; bank++)
      if (free_rows[bank] >= RESERVE_ROWS)
        count++;
    return count;
  endfunction

  function automatic logic [7:0] eligible_mask();
    logic [7:0] mask;
    mask = '0;
    for (int bank = 0; bank < num_banks; bank++)
      mask[bank] = free_rows[bank] >= RESERVE_ROWS;
    return mask;
  endfunction

  // Reads that would free their row
  function automatic bit read_frees_row(handle_t handle);
    int bank;
    int row;
    bank = handle_bank(handle);
    row = handle_row(handle);
    return !row_open[bank][row] &&
           (live[bank][row] & ~slot_mask(handle_slot(handle), handle_slots(handle))) == 0;
  endfunction

  function automatic bit slots_live(handle_t handle);
    logic [7:0] mask;
    if (handle_slot(handle) + handle_slots(handle) > SLOTS)
      return 0;
    mask = slot_mask(handle_slot(handle), handle_slots(handle));
    return (live[handle_bank(handle)][handle_row(handle)] & mask) == mask;
  endfunction

  function automatic void bank_busy(int bank, int cycle, string kind);
    if (last_op_cycle[bank] == cycle)
      fail($sformatf("bank %0d takes a second operation (%s) in bank cycle %0d", bank, kind, cycle));
    last_op_cycle[bank] = cycle;
  endfunction

  // Allocator check of one write
  function automatic void bank_write(int cycle, int port, beat_t written, handle_t handle);
    int bank;
    int row;
    int slot;
    int slots;
    int best;
    int replaced;
    logic [7:0] mask;
    bit legal;

    bank = handle_bank(handle);
    row = handle_row(handle);
    slot = handle_slot(handle);
    slots = beat_slots(written);
    legal = 1;
    if (^handle === 1'bx) begin
      fail($sformatf("handle port %0d: unknown bits in handle %h", port, handle));
      return;
    end
    if (handle[31:16] != 0) begin
      fail($sformatf("handle port %0d: reserved bits set in %s", port, handle_text(handle)));
      legal = 0;
    end
    if (handle_slots(handle) != slots) begin
      fail($sformatf("handle port %0d: %s has count %0d, the beat of %0d bytes needs %0d slots",
                     port, handle_text(handle), handle_slots(handle) - 1, beat_bytes(written), slots));
      legal = 0;
    end
    if (bank >= num_banks) begin
      fail($sformatf("handle port %0d: %s names bank %0d of %0d", port, handle_text(handle), bank, num_banks));
      return;
    end
    if (slot + slots > SLOTS) begin
      fail($sformatf("handle port %0d: %s wraps past slot 7", port, handle_text(handle)));
      return;
    end
    if (!legal)
      return;
    bank_busy(bank, cycle, "write");
    if (free_rows[bank] < RESERVE_ROWS) begin
      late_writes[bank]++;
      if (late_writes[bank] > LATE_WRITES)
        fail($sformatf("write %0d to bank %0d since its free rows fell below %0d", late_writes[bank], bank,
                       RESERVE_ROWS));
    end
    if (cycle - low_since[bank] >= STEER_SLACK)
      fail($sformatf("write steered to bank %0d, which had fewer than %0d free rows since bank cycle %0d",
                     bank, RESERVE_ROWS, low_since[bank]));
    mask = slot_mask(slot, slots);
    if ((live[bank][row] & mask) != 0)
      fail($sformatf("handle port %0d: %s overlaps live slots %08b", port, handle_text(handle), live[bank][row]));

    // Best fit among the open rows
    best = -1;
    for (int entry = 0; entry < OPEN_ROWS; entry++)
      if (entry_valid[bank][entry] && entry_tail[bank][entry] <= SLOTS - slots)
        if (best < 0 || entry_tail[bank][entry] > entry_tail[bank][best])
          best = entry;

    if (best >= 0) begin
      if (row != entry_row[bank][best] || slot != entry_tail[bank][best])
        fail($sformatf("handle port %0d: %s, the allocator should use open row %0d at slot %0d",
                       port, handle_text(handle), entry_row[bank][best], entry_tail[bank][best]));
    end else begin
      if (slot != 0)
        fail($sformatf("handle port %0d: %s, no open row fits %0d slots so a free row should open at slot 0",
                       port, handle_text(handle), slots));
      else if (row_open[bank][row] || live[bank][row] != 0)
        fail($sformatf("handle port %0d: %s opens row %0d, which is not free (live slots %08b%s)", port,
                       handle_text(handle), row, live[bank][row], row_open[bank][row] ? ", open" : ""));
      else begin
        bit recent;
        recent = 0;
        for (int back = 1; back <= 3; back++)
          for (int index = lowest_history_cycle[bank].size() - 1; index >= 0; index--)
            if (lowest_history_cycle[bank][index] <= cycle - back) begin
              if (lowest_history_row[bank][index] == row)
                recent = 1;
              break;
            end
        if (!recent && lowest_history_cycle[bank].size() > 0 && lowest_history_cycle[bank][0] <= cycle - 3)
          fail($sformatf("handle port %0d: %s opens row %0d, the lowest free row was %0d", port,
                         handle_text(handle), row, lowest_history_row[bank][lowest_history_row[bank].size() - 1]));
      end
    end

    // Follow the design's choice, so one fault gives one message
    best = -1;
    for (int entry = 0; entry < OPEN_ROWS; entry++)
      if (entry_valid[bank][entry] && entry_row[bank][entry] == row)
        best = entry;
    if (best >= 0) begin
      entry_ones[bank][best] |= 8'(row);
      entry_zeros[bank][best] |= ~8'(row);
    end else begin
      replaced = -1;
      for (int entry = OPEN_ROWS - 1; entry >= 0; entry--)
        if (!entry_valid[bank][entry])
          replaced = entry;
      if (replaced < 0) begin
        replaced = 0;
        for (int entry = 1; entry < OPEN_ROWS; entry++)
          if (entry_tail[bank][entry] > entry_tail[bank][replaced])
            replaced = entry;
        row_open[bank][entry_row[bank][replaced]] = 0;
        if (live[bank][entry_row[bank][replaced]] == 0)
          free_rows[bank]++;
      end
      best = replaced;
      entry_valid[bank][best] = 1;
      entry_row[bank][best] = row;
      entry_tail[bank][best] = 0;
      if (live[bank][row] == 0 && !row_open[bank][row])
        free_rows[bank]--;
      row_open[bank][row] = 1;
      if (free_rows[bank] < 0)
        fail($sformatf("bank %0d opened a row with no free row left", bank));
    end
    live[bank][row] |= mask;
    if (slot + slots > entry_tail[bank][best])
      entry_tail[bank][best] = slot + slots;
    note_bank(bank, cycle);
  endfunction

  // Allocator update of one read, returns 1 for a bad handle
  function automatic bit bank_read(int cycle, handle_t handle);
    int bank;
    int row;
    logic [7:0] mask;

    bank = handle_bank(handle);
    row = handle_row(handle);
    if (bank >= num_banks)
      return 1;
    bank_busy(bank, cycle, "read");
    if (!slots_live(handle))
      return 1;
    mask = slot_mask(handle_slot(handle), handle_slots(handle));
    live[bank][row] &= ~mask;
    if (live[bank][row] == 0 && !row_open[bank][row])
      free_rows[bank]++;
    note_bank(bank, cycle);
    return 0;
  endfunction

  // Beats as the requester sees them. We store a fragment when its handle is
  // taken and read it when the request is taken. As long as only offered
  // handles are read, this gives every beat at once, without waiting for the
  // bank order that the allocator check above needs.
  function automatic void offer_fragment(handle_t handle, beat_t written);
    int key;
    if (^handle === 1'bx || handle_bank(handle) >= num_banks || handle_slot(handle) + handle_slots(handle) > SLOTS)
      return;
    key = slot_key(handle_bank(handle), handle_row(handle), handle_slot(handle));
    offered[handle_bank(handle)][handle_row(handle)] |= slot_mask(handle_slot(handle), handle_slots(handle));
    stored[key] = stored_beat(written);
    stored_slots[key] = handle_slots(handle);
    stored_poison[key] = ingress_error(written);
    for (int inner = handle_slot(handle) + 1; inner < handle_slot(handle) + handle_slots(handle); inner++)
      stored_slots[slot_key(handle_bank(handle), handle_row(handle), inner)] = 0;
  endfunction

  function automatic void read_beat(handle_t handle, output beat_t beat, output bit bad, output bit parity_error);
    int bank;
    int row;
    int slot;
    int key;
    logic [7:0] mask;
    bank = handle_bank(handle);
    row = handle_row(handle);
    slot = handle_slot(handle);
    key = slot_key(bank, row, slot);
    bad = 1;
    parity_error = 0;
    beat = bad_handle_beat();
    if (bank >= num_banks || slot + handle_slots(handle) > SLOTS)
      return;
    mask = slot_mask(slot, handle_slots(handle));
    if ((offered[bank][row] & mask) != mask)
      return;
    if (stored_slots[key] != handle_slots(handle)) begin
      fail($sformatf("testbench read %s, whose live slots belong to other fragments", handle_text(handle)));
      return;
    end
    bad = 0;
    beat = stored[key];
    parity_error = stored_poison[key];
    offered[bank][row] &= ~mask;
  endfunction

  // Counter events and restarts, by cycle. A restart sets the count to its
  // start value: zero after a clear or rst_n, or what the testbench deposited.
  int counter_events [COUNT_LOGS][$];
  int counter_start [COUNT_LOGS][$];
  logic [31:0] counter_start_value [COUNT_LOGS][$];

  function automatic void count_event(int counter, int cycle);
    if (cycle < 0)
      return;
    while (counter_events[counter].size() <= cycle)
      counter_events[counter].push_back(0);
    counter_events[counter][cycle]++;
  endfunction

  function automatic void counter_preset(int counter, int cycle, logic [31:0] value);
    counter_start[counter].push_back(cycle);
    counter_start_value[counter].push_back(value);
  endfunction

  function automatic void counter_restart(int counter, int cycle);
    counter_preset(counter, cycle, '0);
  endfunction

  function automatic void counters_reset(int reset_cycle);
    for (int counter = 0; counter < COUNT_LOGS; counter++) begin
      for (int cycle = reset_cycle; cycle < counter_events[counter].size(); cycle++)
        counter_events[counter][cycle] = 0;
      counter_preset(counter, reset_cycle + 1, '0);
    end
  endfunction

  // Counter value after the edge that ends a cycle. Of two restarts in one
  // cycle the later one holds.
  function automatic logic [31:0] counter_value(int counter, int cycle);
    int start;
    logic [31:0] sum;
    start = 0;
    sum = 0;
    for (int index = 0; index < counter_start[counter].size(); index++)
      if (counter_start[counter][index] <= cycle && counter_start[counter][index] >= start) begin
        start = counter_start[counter][index];
        sum = counter_start_value[counter][index];
      end
    for (int at = start; at <= cycle && at < counter_events[counter].size(); at++)
      sum += 32'(counter_events[counter][at]);
    return sum;
  endfunction

  function automatic bit free_rows_range(int bank, int from_cycle, int to_cycle, output int low, output int high);
    int value;
    low = ROWS;
    high = 0;
    value = -1;
    for (int index = 0; index < free_history_cycle[bank].size(); index++) begin
      if (free_history_cycle[bank][index] <= from_cycle)
        value = free_history_value[bank][index];
      else if (free_history_cycle[bank][index] <= to_cycle) begin
        if (value >= 0) begin
          low = value < low ? value : low;
          high = value > high ? value : high;
        end
        value = free_history_value[bank][index];
      end
    end
    if (value < 0)
      return 0;
    low = value < low ? value : low;
    high = value > high ? value : high;
    return 1;
  endfunction

  // Sensor crossing. The sensor side is replayed exactly: edges count from
  // the first one that samples sens_rst_n high, so the first copy, sixteen
  // edges after the last reset edge, is edge 15, and one follows every 16
  // edges. The clk side is replayed for each delay of the flag and alive
  // synchronizers (1 to 8 edges), which the interface leaves open, and every
  // SENSOR read drops the delays that disagree with it.
  localparam int COPY_FIRST = 15;
  localparam int COPY_PERIOD = 16;
  localparam int SYNC_CHOICES = 8;
  localparam int HISTORY = 16;

  typedef struct packed {
    logic valid;
    logic [9:0] volt;
    logic [9:0] temp;
  } sensor_t;

  int sensor_edges_since_reset = -100000;
  bit sensor_in_reset = 0;
  bit side_flag = 0;
  bit side_alive = 0;
  sensor_t side_hold = '0;
  logic [19:0] side_captured = '0;
  bit flag_ring [HISTORY];
  bit alive_ring [HISTORY];
  int clk_edges = 0;
  sensor_t copy_state [SYNC_CHOICES][SYNC_CHOICES];
  sensor_t copy_history [4][SYNC_CHOICES][SYNC_CHOICES];
  bit choice_alive [SYNC_CHOICES][SYNC_CHOICES];

  function automatic void sensor_init();
    side_flag = 0;
    side_alive = 0;
    side_hold = '0;
    side_captured = '0;
    for (int index = 0; index < HISTORY; index++) begin
      flag_ring[index] = 0;
      alive_ring[index] = 0;
    end
    for (int flag_delay = 0; flag_delay < SYNC_CHOICES; flag_delay++)
      for (int alive_delay = 0; alive_delay < SYNC_CHOICES; alive_delay++) begin
        copy_state[flag_delay][alive_delay] = '0;
        choice_alive[flag_delay][alive_delay] = 1;
        for (int back = 0; back < 4; back++)
          copy_history[back][flag_delay][alive_delay] = '0;
      end
    sensor_edges_since_reset = -100000;
    sensor_in_reset = 0;
    clk_edges = 0;
  endfunction

  // Rising edge of sens_clk
  function automatic void sensor_edge(logic reset_n, logic [19:0] codes);
    if (reset_n !== 1'b1) begin
      sensor_in_reset = 1;
      sensor_edges_since_reset = -1;
    end else if (sensor_in_reset) begin
      sensor_in_reset = 0;
      sensor_edges_since_reset = 0;
    end else begin
      sensor_edges_since_reset++;
    end
    if (sensor_in_reset) begin
      side_flag = 0;
      side_alive = 0;
      side_hold = '0;
      side_captured = '0;
    end else begin
      int since;
      since = sensor_edges_since_reset - COPY_FIRST;
      side_alive = 1;
      if (since >= 0 && since % COPY_PERIOD == 0) begin
        side_hold = {1'b1, side_captured};
        side_flag = !side_flag;
      end
      side_captured = codes;
    end
  endfunction

  // Rising edge of clk
  function automatic void sensor_clk_edge(logic reset_n);
    clk_edges++;
    flag_ring[clk_edges % HISTORY] = side_flag;
    alive_ring[clk_edges % HISTORY] = side_alive;
    for (int flag_delay = 0; flag_delay < SYNC_CHOICES; flag_delay++)
      for (int alive_delay = 0; alive_delay < SYNC_CHOICES; alive_delay++) begin
        sensor_t state;
        bit flag_now;
        bit flag_before;
        bit alive;
        state = copy_state[flag_delay][alive_delay];
        flag_now = flag_ring[(clk_edges - flag_delay + HISTORY) % HISTORY];
        flag_before = flag_ring[(clk_edges - flag_delay - 1 + HISTORY) % HISTORY];
        alive = alive_ring[(clk_edges - alive_delay + HISTORY) % HISTORY];
        if (reset_n !== 1'b1)
          state = '0;
        else if (flag_now != flag_before)
          state = side_hold;
        if (!alive)
          state.valid = 0;
        copy_state[flag_delay][alive_delay] = state;
        copy_history[clk_edges % 4][flag_delay][alive_delay] = state;
      end
  endfunction

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // SENSOR read check
  function automatic string sensor_check(logic [31:0] value, int edge_number);
    int kept;
    string expected;
    kept = 0;
    expected = "";
    for (int flag_delay = 0; flag_delay < SYNC_CHOICES; flag_delay++)
      for (int alive_delay = 0; alive_delay < SYNC_CHOICES; alive_delay++)
        if (choice_alive[flag_delay][alive_delay]) begin
          sensor_t state;
          bit match;
          state = copy_history[edge_number % 4][flag_delay][alive_delay];
          match = value[30:20] === 11'd0 && value[31] === state.valid &&
                  (!state.valid || value[19:0] === {state.volt, state.temp});
          if (match) begin
            kept++;
          end else begin
            string choice;
            choice = state.valid ? $sformatf(" valid %05h", {state.volt, state.temp}) : " not valid";
            if (expected.len() < 120 && !contains(expected, choice))
              expected = {expected, choice};
          end
        end
    if (kept == 0)
      return $sformatf("SENSOR read %08h, expected%s", value, expected);
    for (int flag_delay = 0; flag_delay < SYNC_CHOICES; flag_delay++)
      for (int alive_delay = 0; alive_delay < SYNC_CHOICES; alive_delay++)
        if (choice_alive[flag_delay][alive_delay]) begin
          sensor_t state;
          state = copy_history[edge_number % 4][flag_delay][alive_delay];
          if (!(value[31] === state.valid && (!state.valid || value[19:0] === {state.volt, state.temp})))
            choice_alive[flag_delay][alive_delay] = 0;
        end
    return "";
  endfunction

  // Open choices, by delay
  function automatic string sensor_choices();
    bit flag [SYNC_CHOICES];
    bit alive [SYNC_CHOICES];
    string text;
    for (int index = 0; index < SYNC_CHOICES; index++) begin
      flag[index] = 0;
      alive[index] = 0;
    end
    for (int flag_delay = 0; flag_delay < SYNC_CHOICES; flag_delay++)
      for (int alive_delay = 0; alive_delay < SYNC_CHOICES; alive_delay++)
        if (choice_alive[flag_delay][alive_delay]) begin
          flag[flag_delay] = 1;
          alive[alive_delay] = 1;
        end
    text = " flag";
    for (int index = 0; index < SYNC_CHOICES; index++)
      if (flag[index])
        text = {text, $sformatf(" %0d", index + 1)};
    text = {text, ", alive"};
    for (int index = 0; index < SYNC_CHOICES; index++)
      if (alive[index])
        text = {text, $sformatf(" %0d", index + 1)};
    return text;
  endfunction

endpackage
