// Firecrest-PB top: port logic, steering, crossbar and the bank row.
module pb_top #(
  parameter int NUM_BANKS = 8,
  // First bank east of each read port's pins. The south-edge pins are spread
  // evenly in the neighbour's order, which puts the middle of rd0 at 3/8 of
  // the bank row and that of rd1 at 3/4 (over banks 2 and 3, and 5 and 6, of
  // eight), so each chain takes the banks on its side of the middle of the
  // port. Each half must hold at least one bank.
  parameter int RD0_SPLIT = (3 * NUM_BANKS + 4) / 8,
  parameter int RD1_SPLIT = (3 * NUM_BANKS + 2) / 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       sens_clk,
  input  logic                       sens_rst_n,

  input  logic                       wr0_valid,
  output logic                       wr0_ready,
  input  logic [551:0]               wr0_data,
  input  logic                       wr1_valid,
  output logic                       wr1_ready,
  input  logic [551:0]               wr1_data,

  output logic                       hd0_valid,
  input  logic                       hd0_ready,
  output logic [31:0]                hd0_handle,
  output logic                       hd1_valid,
  input  logic                       hd1_ready,
  output logic [31:0]                hd1_handle,

  input  logic                       rq0_valid,
  output logic                       rq0_ready,
  input  logic [31:0]                rq0_handle,
  input  logic                       rq1_valid,
  output logic                       rq1_ready,
  input  logic [31:0]                rq1_handle,

  output logic                       rd0_valid,
  output logic [551:0]               rd0_data,
  output logic                       rd1_valid,
  output logic [551:0]               rd1_data,

  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [7:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  input  logic                       scan_en,
  input  logic [4*NUM_BANKS+8:0]     scan_in,
  output logic [4*NUM_BANKS+8:0]     scan_out
);

  localparam int QUEUE_DEPTH = 16;

  // Parameter checks
  if (RD0_SPLIT < 1 || RD0_SPLIT > NUM_BANKS - 1) begin : g_rd0_split_check
    $fatal(1, "RD0_SPLIT must lie between 1 and NUM_BANKS - 1");
  end

  if (RD1_SPLIT < 1 || RD1_SPLIT > NUM_BANKS - 1) begin : g_rd1_split_check
    $fatal(1, "RD1_SPLIT must lie between 1 and NUM_BANKS - 1");
  end

  // Reset pipeline. rst_n is registered beside its pin and again beside each
  // group of loads, because no single cycle can carry it across the die. The
  // registered resets are unknown for the first edges after power-up, so the
  // checks of each unit wait for the pin itself, which is low from power-up.
  logic                 reset_pin_n;
  logic [NUM_BANKS-1:0] bank_reset_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
  end

  // Shift loads every gated register and breaks the units' invariants, so
  // their checks stay off from a cycle with scan_en high until rst_n has
  // been low in a cycle without it. The flag feeds only the checks. The write
  // taps and crossbar links are kept as units by synthesis, which would keep
  // a flag on their check ports in the netlist, so they take the pin itself.
  // Their registers have no clock gate, so shift leaves what they check
  // intact.
  logic shift_seen;
  logic check_enable;

  always_ff @(posedge clk) begin
    shift_seen <= scan_en | (shift_seen & rst_n);
  end

  assign check_enable = rst_n & ~scan_en & ~shift_seen;

  // Bank ports
  logic [NUM_BANKS-1:0]            bw_valid;
  logic [NUM_BANKS-1:0][511:0]     bw_data;
  logic [NUM_BANKS-1:0][31:0]      bw_meta;
  logic [NUM_BANKS-1:0][1:0]       bw_len;
  logic [NUM_BANKS-1:0]            ba_valid;
  logic [NUM_BANKS-1:0][7:0]       ba_row;
  logic [NUM_BANKS-1:0][2:0]       ba_slot;
  logic [NUM_BANKS-1:0]            br_valid;
  logic [NUM_BANKS-1:0][7:0]       br_row;
  logic [NUM_BANKS-1:0][2:0]       br_slot;
  logic [NUM_BANKS-1:0][1:0]       br_len;
  logic [NUM_BANKS-1:0]            bd_valid;
  logic [NUM_BANKS-1:0][551:0]     bd_data;
  logic [NUM_BANKS-1:0]            bd_parity_error;
  logic [NUM_BANKS-1:0]            bd_bad_handle;
  logic [NUM_BANKS-1:0][8:0]       bs_free_rows;
  logic [NUM_BANKS-1:0]            bs_eligible;

  // Write ports
  logic [1:0]            write_taken;
  logic [1:0][527:0]     write_beat;
  logic [1:0][1:0]       beat_len;
  logic [1:0]            write_event;
  logic [1:0]            ingress_parity_event;
  logic [1:0]            handle_popped;

  pb_ingress #(
    .NUM_BANKS   (NUM_BANKS),
    .PORT        (0),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ingress0 (
    .clk           (clk),
    .rst_n         (reset_pin_n),
    .check_enable  (check_enable),
    .scan_en       (scan_en),
    .wr_valid      (wr0_valid),
    .wr_ready      (wr0_ready),
    .wr_data       (wr0_data),
    .bank_eligible (bs_eligible),
    .handle_popped (handle_popped[0]),
    .taken         (write_taken[0]),
    .beat          (write_beat[0]),
    .beat_len      (beat_len[0]),
    .write_event   (write_event[0]),
    .parity_event  (ingress_parity_event[0])
  );

  pb_ingress #(
    .NUM_BANKS   (NUM_BANKS),
    .PORT        (1),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ingress1 (
    .clk           (clk),
    .rst_n         (reset_pin_n),
    .check_enable  (check_enable),
    .scan_en       (scan_en),
    .wr_valid      (wr1_valid),
    .wr_ready      (wr1_ready),
    .wr_data       (wr1_data),
    .bank_eligible (bs_eligible),
    .handle_popped (handle_popped[1]),
    .taken         (write_taken[1]),
    .beat          (write_beat[1]),
    .beat_len      (beat_len[1]),
    .write_event   (write_event[1]),
    .parity_event  (ingress_parity_event[1])
  );

  // Steering
  logic [NUM_BANKS-1:0]            read_banks;
  logic [1:0][NUM_BANKS-1:0]       write_choice;
  logic [NUM_BANKS-1:0]            eligible;
  logic [NUM_BANKS-1:0][8:0]       free_rows;

  pb_steer #(.NUM_BANKS(NUM_BANKS)) u_steer (
    .clk            (clk),
    .check_enable   (check_enable),
    .bank_eligible  (bs_eligible),
    .bank_free_rows (bs_free_rows),
    .write_taken    (write_taken),
    .read_banks     (read_banks),
    .write_choice   (write_choice),
    .eligible       (eligible),
    .free_rows      (free_rows)
  );

  pb_write_bus #(.NUM_BANKS(NUM_BANKS)) u_write_bus (
    .clk          (clk),
    .bank_reset_n (bank_reset_n),
    .check_enable (rst_n),
    .scan_en      (scan_en),
    .write_taken  (write_taken),
    .write_beat   (write_beat),
    .write_choice (write_choice),
    .bw_valid     (bw_valid),
    .bw_data      (bw_data),
    .bw_meta      (bw_meta),
    .bw_len       (bw_len)
  );

  pb_handle_return #(
    .NUM_BANKS   (NUM_BANKS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_handle_return (
    .clk           (clk),
    .rst_n         (reset_pin_n),
    .check_enable  (check_enable),
    .write_choice  (write_choice),
    .beat_len      (beat_len),
    .handle_popped (handle_popped),
    .ba_valid      (ba_valid),
    .ba_row        (ba_row),
    .ba_slot       (ba_slot),
    .hd0_valid     (hd0_valid),
    .hd0_handle    (hd0_handle),
    .hd0_ready     (hd0_ready),
    .hd1_valid     (hd1_valid),
    .hd1_handle    (hd1_handle),
    .hd1_ready     (hd1_ready)
  );

  // Read requests
  logic                            held_event;
  logic [1:0]                      issue_valid;
  logic [1:0][2:0]                 issue_bank;
  logic [NUM_BANKS-1:0][1:0]       issue_select;

  pb_read_issue #(.NUM_BANKS(NUM_BANKS)) u_read_issue (
    .clk          (clk),
    .rst_n        (reset_pin_n),
    .check_enable (check_enable),
    .rq0_valid    (rq0_valid),
    .rq0_handle   (rq0_handle),
    .rq0_ready    (rq0_ready),
    .rq1_valid    (rq1_valid),
    .rq1_handle   (rq1_handle),
    .rq1_ready    (rq1_ready),
    .read_banks   (read_banks),
    .held_event   (held_event),
    .issue_valid  (issue_valid),
    .issue_bank   (issue_bank),
    .issue_select (issue_select),
    .br_valid     (br_valid),
    .br_row       (br_row),
    .br_slot      (br_slot),
    .br_len       (br_len)
  );

  // Read data
  logic [1:0]                      read_beat_event;
  logic [1:0]                      read_parity_event;
  logic [1:0]                      read_bad_handle_event;

  pb_egress_xbar #(
    .NUM_BANKS (NUM_BANKS),
    .RD0_SPLIT (RD0_SPLIT),
    .RD1_SPLIT (RD1_SPLIT)
  ) u_egress_xbar (
    .clk                   (clk),
    .rst_n                 (reset_pin_n),
    .bank_reset_n          (bank_reset_n),
    .check_enable          (check_enable),
    .link_check_enable     (rst_n),
    .scan_en               (scan_en),
    .issue_valid           (issue_valid),
    .issue_bank            (issue_bank),
    .issue_select          (issue_select),
    .bd_valid              (bd_valid),
    .bd_data               (bd_data),
    .bd_parity_error       (bd_parity_error),
    .bd_bad_handle         (bd_bad_handle),
    .rd0_valid             (rd0_valid),
    .rd0_data              (rd0_data),
    .rd1_valid             (rd1_valid),
    .rd1_data              (rd1_data),
    .read_beat_event       (read_beat_event),
    .read_parity_event     (read_parity_event),
    .read_bad_handle_event (read_bad_handle_event)
  );

  // Sensor
  logic [9:0] temp_code;
  logic [9:0] volt_code;
  logic [9:0] sensor_temp;
  logic [9:0] sensor_volt;
  logic       sensor_valid;

  pvt_sensor u_sensor (
    .clk       (sens_clk),
    .temp_code (temp_code),
    .volt_code (volt_code)
  );

  pb_sensor_if u_sensor_if (
    .clk          (clk),
    .rst_n        (reset_pin_n),
    .sens_clk     (sens_clk),
    .sens_rst_n   (sens_rst_n),
    .temp_code    (temp_code),
    .volt_code    (volt_code),
    .sensor_temp  (sensor_temp),
    .sensor_volt  (sensor_volt),
    .sensor_valid (sensor_valid)
  );

  // Registers
  pb_regs #(.NUM_BANKS(NUM_BANKS)) u_regs (
    .clk                   (clk),
    .rst_n                 (reset_pin_n),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .write_event           (write_event),
    .ingress_parity_event  (ingress_parity_event),
    .read_beat_event       (read_beat_event),
    .read_parity_event     (read_parity_event),
    .read_bad_handle_event (read_bad_handle_event),
    .held_event            (held_event),
    .eligible              (eligible),
    .free_rows             (free_rows),
    .sensor_temp           (sensor_temp),
    .sensor_volt           (sensor_volt),
    .sensor_valid          (sensor_valid)
  );

  // Bank row, each bank with the reset register that also serves its write
  // tap and crossbar links
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      bank_reset_n[bank] <= reset_pin_n;
    end

    pb_bank u_bank (
      .clk             (clk),
      .rst_n           (bank_reset_n[bank]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[4*bank +: 4]),
      .scan_out        (scan_out[4*bank +: 4]),
      .bw_valid        (bw_valid[bank]),
      .bw_data         (bw_data[bank]),
      .bw_meta         (bw_meta[bank]),
      .bw_len          (bw_len[bank]),
      .ba_valid        (ba_valid[bank]),
      .ba_row          (ba_row[bank]),
      .ba_slot         (ba_slot[bank]),
      .br_valid        (br_valid[bank]),
      .br_row          (br_row[bank]),
      .br_slot         (br_slot[bank]),
      .br_len          (br_len[bank]),
      .bd_valid        (bd_valid[bank]),
      .bd_data         (bd_data[bank]),
      .bd_parity_error (bd_parity_error[bank]),
      .bd_bad_handle   (bd_bad_handle[bank]),
      .bs_free_rows    (bs_free_rows[bank]),
      .bs_eligible     (bs_eligible[bank])
    );
  end

  // Top scan chains, eight in clk and one in sens_clk, are stitched by the
  // flow after synthesis. Their inputs are not read here and their outputs
  // stay at zero until then.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in                  = scan_in[4*NUM_BANKS +: 9];
  assign scan_out[4*NUM_BANKS +: 9]   = 9'd0;

  // A bank never takes a read and a write in one cycle
  a_bank_read_or_write: assert property (@(posedge clk) disable iff (!check_enable)
    (bw_valid & br_valid) == '0);

endmodule
