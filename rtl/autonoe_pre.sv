// Autonoe-PRE top

module autonoe_pre #(
  parameter int TAPS_PER_PASS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         eq_sample_valid,
  input  logic [255:0] eq_sample_data,
  input  logic         eq_decision_valid,
  input  logic [63:0]  eq_decision_data,
  input  logic         eq_grant,
  output logic         eq_request,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int TAPS = TAPS_PER_PASS;

  // Register the resets at the pins
  logic core_reset;
  logic apb_reset;

  always_ff @(posedge clk) begin
    core_reset <= !rst_n;
  end

  always_ff @(posedge apb_pclk) begin
    apb_reset <= !apb_presetn;
  end

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Configuration and status
  logic        run;
  logic        hold;
  logic [9:0]  delay;
  logic [11:0] count;
  logic        frozen_full;
  logic        frozen_full_clear;
  logic        stream_error;
  logic        swap;
  logic        holding;
  logic        frozen_set;
  logic        tap_set;
  logic        capture_busy;
  logic        sequencer_busy;
  logic        correlator_busy;
  logic        writer_busy;
  logic [1:0][3:0] overflow;

  // Clock crossing between bridge and register file
  logic        request;
  logic        command_write;
  logic [9:0]  command_address;
  logic [31:0] command_write_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        irq_level;
  logic        core_reset_flag;

  // Tap read port
  logic        tap_read;
  logic [1:0]  tap_read_bank;
  logic [5:0]  tap_read_index;
  logic        tap_read_done;
  logic [63:0] tap_read_data;

  // Capture buffers
  logic                  capture_pair;
  logic                  capture_pair_free;
  logic                  burst_captured;
  logic                  sample_write;
  logic [5:0]            sample_write_address;
  logic [255:0]          sample_write_data;
  logic                  decision_write;
  logic [6:0]            decision_write_address;
  logic [63:0]           decision_write_data;
  logic [1:0][3:0][16:0] sample_sums;
  logic [1:0][3:0][10:0] decision_sums;

  logic [1:0]            sample_buffer_enable;
  logic [1:0]            sample_buffer_write;
  logic [1:0][5:0]       sample_buffer_address;
  logic [1:0][255:0]     sample_buffer_read_data;
  logic [1:0]            decision_buffer_enable;
  logic [1:0]            decision_buffer_write;
  logic [1:0][6:0]       decision_buffer_address;
  logic [1:0][63:0]      decision_buffer_read_data;

  // Read schedule into the array
  logic            read_valid;
  logic            read_pair;
  logic            pass_first;
  logic            pass_last;
  logic [1:0]      base_slot;
  logic [2:0]      lane_offset;
  logic [1:0]      slot_write;
  logic [1:0][1:0] slot_index;

  // Pass results and their burst
  logic [TAPS-1:0][3:0][1:0][19:0] accumulator;
  logic                            pass_done;
  logic [5:0]                      drain_tap_base;
  logic                            drain_set;
  logic                            drain_first_burst;
  logic                            drain_last_burst;
  logic                            drain_pair;
  logic                            burst_start;
  logic                            burst_pair;
  logic                            bias_pair;
  logic [3:0][1:0][20:0]           bias_terms;
  logic                            accumulation_done;
  logic                            done_set;

  // Tap banks
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][6:0]  bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;

  capture u_capture (
    .clk                    (clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .eq_sample_valid        (eq_sample_valid),
    .eq_sample_data         (eq_sample_data),
    .eq_decision_valid      (eq_decision_valid),
    .eq_decision_data       (eq_decision_data),
    .eq_grant               (eq_grant),
    .eq_request             (eq_request),
    .run                    (run),
    .delay                  (delay),
    .capture_pair           (capture_pair),
    .capture_pair_free      (capture_pair_free),
    .sample_write           (sample_write),
    .sample_write_address   (sample_write_address),
    .sample_write_data      (sample_write_data),
    .decision_write         (decision_write),
    .decision_write_address (decision_write_address),
    .decision_write_data    (decision_write_data),
    .sample_sums            (sample_sums),
    .decision_sums          (decision_sums),
    .burst_captured         (burst_captured),
    .capture_busy           (capture_busy),
    .stream_error           (stream_error)
  );

  sequencer #(
    .TAPS_PER_PASS (TAPS)
  ) u_sequencer (
    .clk                     (clk),
    .reset                   (core_reset),
    .run                     (run),
    .hold                    (hold),
    .count                   (count),
    .frozen_full             (frozen_full),
    .frozen_full_clear       (frozen_full_clear),
    .burst_captured          (burst_captured),
    .capture_pair            (capture_pair),
    .capture_pair_free       (capture_pair_free),
    .capture_busy            (capture_busy),
    .sample_write            (sample_write),
    .sample_write_address    (sample_write_address),
    .decision_write          (decision_write),
    .decision_write_address  (decision_write_address),
    .sample_buffer_enable    (sample_buffer_enable),
    .sample_buffer_write     (sample_buffer_write),
    .sample_buffer_address   (sample_buffer_address),
    .decision_buffer_enable  (decision_buffer_enable),
    .decision_buffer_write   (decision_buffer_write),
    .decision_buffer_address (decision_buffer_address),
    .read_valid              (read_valid),
    .read_pair               (read_pair),
    .pass_first              (pass_first),
    .pass_last               (pass_last),
    .base_slot               (base_slot),
    .lane_offset             (lane_offset),
    .slot_write              (slot_write),
    .slot_index              (slot_index),
    .drain_tap_base          (drain_tap_base),
    .drain_set               (drain_set),
    .drain_first_burst       (drain_first_burst),
    .drain_last_burst        (drain_last_burst),
    .drain_pair              (drain_pair),
    .burst_start             (burst_start),
    .burst_pair              (burst_pair),
    .accumulation_done       (accumulation_done),
    .done_set                (done_set),
    .swap                    (swap),
    .frozen_set              (frozen_set),
    .tap_set                 (tap_set),
    .holding                 (holding),
    .sequencer_busy          (sequencer_busy)
  );

  correlator #(
    .TAPS_PER_PASS (TAPS)
  ) u_correlator (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .sample_read_data   (sample_buffer_read_data),
    .decision_read_data (decision_buffer_read_data),
    .read_valid         (read_valid),
    .read_pair          (read_pair),
    .pass_first         (pass_first),
    .pass_last          (pass_last),
    .base_slot          (base_slot),
    .lane_offset        (lane_offset),
    .slot_write         (slot_write),
    .slot_index         (slot_index),
    .accumulator        (accumulator),
    .pass_done          (pass_done),
    .correlator_busy    (correlator_busy)
  );

  bias_unit u_bias_unit (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .burst_start   (burst_start),
    .burst_pair    (burst_pair),
    .sample_sums   (sample_sums),
    .decision_sums (decision_sums),
    .bias_pair     (bias_pair),
    .bias_terms    (bias_terms)
  );

  bank_writer #(
    .TAPS_PER_PASS (TAPS)
  ) u_bank_writer (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .accumulator       (accumulator),
    .pass_done         (pass_done),
    .drain_tap_base    (drain_tap_base),
    .drain_set         (drain_set),
    .drain_first_burst (drain_first_burst),
    .drain_last_burst  (drain_last_burst),
    .drain_pair        (drain_pair),
    .bias_pair         (bias_pair),
    .bias_terms        (bias_terms),
    .frozen_set        (frozen_set),
    .tap_set           (tap_set),
    .tap_read          (tap_read),
    .tap_read_bank     (tap_read_bank),
    .tap_read_index    (tap_read_index),
    .tap_read_done     (tap_read_done),
    .tap_read_data     (tap_read_data),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data),
    .accumulation_done (accumulation_done),
    .done_set          (done_set),
    .overflow          (overflow),
    .writer_busy       (writer_busy)
  );

  registers #(
    .TAPS_PER_PASS (TAPS)
  ) u_registers (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .request            (request),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .irq_level          (irq_level),
    .core_reset_flag    (core_reset_flag),
    .run                (run),
    .hold               (hold),
    .delay              (delay),
    .count              (count),
    .frozen_full        (frozen_full),
    .frozen_full_clear  (frozen_full_clear),
    .stream_error       (stream_error),
    .swap               (swap),
    .holding            (holding),
    .frozen_set         (frozen_set),
    .tap_set            (tap_set),
    .overflow           (overflow),
    .capture_busy       (capture_busy),
    .sequencer_busy     (sequencer_busy),
    .correlator_busy    (correlator_busy),
    .writer_busy        (writer_busy),
    .tap_read           (tap_read),
    .tap_read_bank      (tap_read_bank),
    .tap_read_index     (tap_read_index),
    .tap_read_done      (tap_read_done),
    .tap_read_data      (tap_read_data)
  );

  apb_bridge u_apb_bridge (
    .clk                (apb_pclk),
    .reset              (apb_reset),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq                (irq),
    .request            (request),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .irq_level          (irq_level),
    .core_reset_flag    (core_reset_flag)
  );

  // Sample buffers
  sram_64x256 u_sample_buffer_0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (sample_buffer_enable[0]),
    .write_enable (sample_buffer_write[0]),
    .address      (sample_buffer_address[0]),
    .write_data   (sample_write_data),
    .read_data    (sample_buffer_read_data[0])
  );

  sram_64x256 u_sample_buffer_1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (sample_buffer_enable[1]),
    .write_enable (sample_buffer_write[1]),
    .address      (sample_buffer_address[1]),
    .write_data   (sample_write_data),
    .read_data    (sample_buffer_read_data[1])
  );

  // Decision buffers
  sram_128x64 u_decision_buffer_0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (decision_buffer_enable[0]),
    .write_enable (decision_buffer_write[0]),
    .address      (decision_buffer_address[0]),
    .write_data   (decision_write_data),
    .read_data    (decision_buffer_read_data[0])
  );

  sram_128x64 u_decision_buffer_1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (decision_buffer_enable[1]),
    .write_enable (decision_buffer_write[1]),
    .address      (decision_buffer_address[1]),
    .write_data   (decision_write_data),
    .read_data    (decision_buffer_read_data[1])
  );

  // Tap banks, one for each polarization pair
  sram_128x64 u_tap_bank_0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  sram_128x64 u_tap_bank_1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  sram_128x64 u_tap_bank_2 (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[2])
  );

  sram_128x64 u_tap_bank_3 (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[3])
  );

endmodule
