// Register file

module registers #(
  parameter int TAPS_PER_PASS = 4
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            request,
  input  logic            command_write,
  input  logic [9:0]      command_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]     command_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic            acknowledge,
  output logic [31:0]     response_data,
  output logic            response_error,
  output logic            irq_level,
  output logic            core_reset_flag,
  output logic            run,
  output logic            hold,
  output logic [9:0]      delay,
  output logic [11:0]     count,
  output logic            frozen_full,
  output logic            frozen_full_clear,
  input  logic            stream_error,
  input  logic            swap,
  input  logic            holding,
  input  logic            frozen_set,
  input  logic            tap_set,
  input  logic [1:0][3:0] overflow,
  input  logic            capture_busy,
  input  logic            sequencer_busy,
  input  logic            correlator_busy,
  input  logic            writer_busy,
  output logic            tap_read,
  output logic [1:0]      tap_read_bank,
  output logic [5:0]      tap_read_index,
  input  logic            tap_read_done,
  input  logic [63:0]     tap_read_data
);

  localparam int P      = TAPS_PER_PASS;
  localparam int PASSES = (64 + P - 1) / P;
  localparam logic [3:0] REVISION = 4'd1;

  localparam logic [9:0] CONTROL_WORD    = 10'h000;
  localparam logic [9:0] CONFIG_WORD     = 10'h001;
  localparam logic [9:0] STATUS_WORD     = 10'h002;
  localparam logic [9:0] PARAMETERS_WORD = 10'h003;

  // Design revision, from tie cells that a metal change can reconnect
  logic [3:0] revision;

  revision_ties #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // Hold the core-in-reset flag for over four apb_pclk periods after the
  // reset: 48 cycles at 941 ps, and 57 at the speed grade's 800 ps, which
  // keeps the 45 ns of release 1.0
  logic [5:0] reset_hold_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_reset_flag  <= 1'b1;
`ifdef AUTONOE_FAST
      reset_hold_count <= 6'd56;
`else
      reset_hold_count <= 6'd47;
`endif
    end else if (reset_hold_count == 6'd0) begin
      core_reset_flag <= 1'b0;
    end else begin
      reset_hold_count <= reset_hold_count - 6'd1;
    end
  end

  // Detect a new request of the four-phase handshake
  logic request_synced;
  logic request_seen;
  logic start;
  logic tap_wait;

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (request),
    .data_out (request_synced)
  );

  // A request raised before or during a reset counts as seen, so it is never
  // executed after the reset.
  assign start = !core_reset_flag && request_synced && !request_seen;

  // Decode the access
  logic is_control;
  logic is_config;
  logic is_status;
  logic is_parameters;
  logic is_tap;
  logic busy;
  logic access_error;
  logic control_write;
  logic config_write;
  logic status_write;

  assign is_control    = command_address == CONTROL_WORD;
  assign is_config     = command_address == CONFIG_WORD;
  assign is_status     = command_address == STATUS_WORD;
  assign is_parameters = command_address == PARAMETERS_WORD;
  assign is_tap        = command_address[9];
  assign busy          = run || capture_busy || sequencer_busy || correlator_busy || writer_busy;

  always_comb begin
    access_error = 1'b0;
    if (!(is_control || is_config || is_status || is_parameters || is_tap)) begin
      access_error = 1'b1;
    end else if (command_write && is_tap) begin
      access_error = 1'b1;
    end else if (command_write && is_config && busy) begin
      access_error = 1'b1;
    end else if (command_write && is_control && command_write_data[0] && !run && busy) begin
      access_error = 1'b1;
    end
  end

  assign control_write     = start && command_write && is_control && !access_error;
  assign config_write      = start && command_write && is_config && !access_error;
  assign status_write      = start && command_write && is_status;
  assign frozen_full_clear = status_write && command_write_data[0];
  assign tap_read          = start && !command_write && is_tap;
  assign tap_read_bank     = command_address[8:7];
  assign tap_read_index    = command_address[6:1];

  // Write the configuration, clocked only by its writes
  logic config_clk;
  logic irq_swap;
  logic irq_error;
  logic irq_overflow;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (reset || control_write || config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      run       <= 1'b0;
      irq_swap  <= 1'b0;
      irq_error <= 1'b0;
      irq_overflow <= 1'b0;
      delay     <= '0;
      count     <= '0;
      hold      <= 1'b1;
    end else if (control_write) begin
      run       <= command_write_data[0];
      irq_swap  <= command_write_data[1];
      irq_error <= command_write_data[2];
      irq_overflow <= command_write_data[3];
    end else begin
      delay <= command_write_data[9:0];
      count <= command_write_data[27:16];
      hold  <= command_write_data[31];
    end
  end

  // Update the status, a set winning over a clear in the same cycle
  logic        stream_error_flag;
  logic        overflow_event;
  logic [15:0] swap_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      frozen_full       <= 1'b0;
      stream_error_flag <= 1'b0;
      overflow_event    <= 1'b0;
      swap_count        <= '0;
      irq_level         <= 1'b0;
    end else begin
      frozen_full       <= swap || (frozen_full && !frozen_full_clear);
      stream_error_flag <= stream_error || (stream_error_flag && !(status_write && command_write_data[1]));
      overflow_event    <= (swap && overflow[tap_set] != 4'd0) || (overflow_event && !(status_write && command_write_data[8]));
      irq_level         <= (frozen_full && irq_swap) || (stream_error_flag && irq_error) || (overflow_event && irq_overflow);
      if (swap) begin
        swap_count <= swap_count + 16'd1;
      end
    end
  end

  // Select the read data
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (command_write) begin
      register_value = '0;
    end else if (is_control) begin
      register_value = {28'd0, irq_overflow, irq_error, irq_swap, run};
    end else if (is_config) begin
      register_value = {hold, 3'd0, count, 6'd0, delay};
    end else if (is_status) begin
      register_value = {swap_count, 7'd0, overflow_event, overflow[frozen_set], holding, busy, stream_error_flag, frozen_full};
    end else if (is_parameters) begin
      register_value = {12'd0, revision, 8'(PASSES), 4'd0, 4'(P)};
    end
  end

  // Hold the response until the next access
  logic response_clk;
  logic tap_component;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      ((start && !tap_read) || tap_read_done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  assign tap_component = command_address[0];

  always_ff @(posedge response_clk) begin
    if (tap_read_done) begin
      response_data  <= tap_component ? tap_read_data[63:32] : tap_read_data[31:0];
      response_error <= 1'b0;
    end else begin
      response_data  <= register_value;
      response_error <= access_error;
    end
  end

  // Acknowledge once the response is held, and drop it with the request
  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b1;
      acknowledge  <= 1'b0;
      tap_wait     <= 1'b0;
    end else begin
      if (core_reset_flag) begin
        request_seen <= 1'b1;
      end else if (!request_synced) begin
        request_seen <= 1'b0;
      end else if (start) begin
        request_seen <= 1'b1;
      end

      if (tap_read) begin
        tap_wait <= 1'b1;
      end else if (tap_read_done) begin
        tap_wait <= 1'b0;
      end

      acknowledge <= request_synced && (acknowledge || (start && !tap_read) || (tap_wait && tap_read_done));
    end
  end

endmodule
