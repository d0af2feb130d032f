// APB bridge

module apb_bridge (
  input  logic        clk,
  input  logic        reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  output logic        request,
  output logic        command_write,
  output logic [9:0]  command_address,
  output logic [31:0] command_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        irq_level,
  input  logic        core_reset_flag
);

  // Register select and enable in reset too, so that a setup phase in the
  // last cycle of the reset still starts its access.
  logic select_q;
  logic enable_q;

  always_ff @(posedge clk) begin
    select_q <= apb_psel;
    enable_q <= apb_penable;
  end

  // Hold the command from its setup phase until the next one
  always_ff @(posedge clk) begin
    if (apb_psel && !apb_penable) begin
      command_write      <= apb_pwrite;
      command_address    <= apb_paddr[11:2];
      command_write_data <= apb_pwdata;
    end
  end

  // Synchronize from the core clock
  logic acknowledge_synced;
  logic core_in_reset;

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (core_reset_flag),
    .data_out (core_in_reset)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (irq_level),
    .data_out (irq)
  );

  // Run the access
  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    REQUESTING
  } state_t;

  state_t state;
  logic   setup_seen;

  assign setup_seen = select_q && !enable_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if (state == REQUESTING) begin
        if (core_in_reset) begin
          state       <= IDLE;
          request     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end else if (acknowledge_synced) begin
          state       <= IDLE;
          request     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata  <= command_write ? 32'd0 : response_data;
        end
      end else if (state == WAITING) begin
        // Wait for the previous handshake to close
        if (core_in_reset) begin
          state       <= IDLE;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end else if (!acknowledge_synced) begin
          state   <= REQUESTING;
          request <= 1'b1;
        end
      end else if (setup_seen) begin
        if (core_in_reset) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end else if (acknowledge_synced) begin
          state <= WAITING;
        end else begin
          state   <= REQUESTING;
          request <= 1'b1;
        end
      end
    end
  end

endmodule
