// Counter runs that deposit values into pb_regs, included by pb_top_tb under PB_BENCH_DEPOSIT

  // Deposit into every event counter
  //
  // The value is written into the counter register between two clk edges,
  // so the next edge adds the events of the cycle that it ends. The register
  // port must be idle, since a clear in flight would race the deposit.
  task automatic deposit_counters(logic [31:0] value);
    while (accesses.size() > 0 || reg_req)
      @(negedge clk);
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      dut.u_regs.counter[counter] = value;
      counter_preset(counter, cycle + 1, value);
    end
  endtask

  // Carries into each upper counter bit and the wrap
  //
  // Every counter starts two events short of a carry into bit 5, then bit 6,
  // and so on up to bit 31 and the wrap past 2^32 - 1. Each read is checked
  // against the model, which starts from the deposited value.
  task automatic test_counter_carry();
    logic [31:0] value;
    logic [31:0] start;
    int carried [NUM_COUNTERS];
    watchdog_cycles = 4000;
    error_percent = 15;
    pair_percent = 30;
    start_traffic();
    read_after = 16;
    for (int counter = 0; counter < NUM_COUNTERS; counter++)
      carried[counter] = 0;
    wait_cycles(100);

    for (int bit_number = 5; bit_number <= 32; bit_number++) begin
      start = 32'((64'd1 << bit_number) - 64'd2);
      deposit_counters(start);

      // Two reads of free rows, so that BAD_HANDLES carries too
      stop_reads();
      for (int bank = 0; bank < 2; bank++) begin
        int row;
        row = highest_free_row(bank);
        if (row >= 0)
          read_one(make_handle(bank, row, 0, 4));
      end
      drive_reads = 1;
      read_percent = 100;
      wait_cycles(12);
      for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
        reg_access(0, REG_COUNTERS + 8'(counter), '0, value);
        if (value - start >= 32'd2)
          carried[counter]++;
      end
    end
    $display("NOTE carries seen by counter 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d of 28", carried[0], carried[1],
             carried[2], carried[3], carried[4], carried[5], carried[6], carried[7]);
    for (int counter = CNT_WR0; counter <= CNT_RD1; counter++)
      if (carried[counter] != 28)
        fail($sformatf("counter carry stimulus: counter %0d carried in %0d of 28 rounds", counter, carried[counter]));

    // Clears of wrapped counters
    deposit_counters('1);
    wait_cycles(12);
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      reg_write_to(REG_COUNTERS + 8'(counter), random32());
      reg_read(REG_COUNTERS + 8'(counter));
    end
    finish_test();
  endtask
