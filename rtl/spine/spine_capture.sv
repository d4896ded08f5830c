// ============================================================================
//  spine_capture.sv
//  Report collection window and double-buffered report set
// ============================================================================

module spine_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       report_valid,
  input  logic [7:0][21:0] report_delay,
  input  logic [7:0][15:0] report_phase,
  input  logic [7:0][15:0] report_metric,
  input  logic             publish,
  output logic             close,
  output logic             active,
  output logic [7:0]       set_present,
  output logic [7:0][21:0] set_delay,
  output logic [7:0][15:0] set_phase,
  output logic [7:0][15:0] set_metric,
  output logic             late
);

  localparam logic [10:0] WINDOW_LAST = 11'd127;
  localparam logic [10:0] IGNORE_LAST = 11'd1791;

  // --------------------------------------------------------------------------
  //  Window state
  // --------------------------------------------------------------------------

  logic       collecting;
  logic       ignoring;
  logic [10:0] age;
  logic [7:0] present;
  logic       opening;
  logic [7:0] accept;
  logic [7:0] present_next;
  logic       discard;

  assign opening      = !collecting && !ignoring && (report_valid != 8'd0);
  assign accept       = report_valid & ((opening ? 8'hFF : 8'h00) | (collecting ? ~present : 8'h00));
  assign present_next = (collecting ? present : 8'h00) | accept;
  assign discard      = (report_valid & ~accept) != 8'd0;
  assign close        = (opening || collecting) && ((present_next == 8'hFF) || (collecting && (age == WINDOW_LAST)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      ignoring   <= 1'b0;
      age        <= 11'd0;
      present    <= 8'd0;
    end else begin
      present <= present_next;
      if (close) begin
        collecting <= 1'b0;
        ignoring   <= 1'b1;
      end else if (opening) begin
        collecting <= 1'b1;
      end
      if (opening) begin
        age <= 11'd1;
      end else if (ignoring && (age == IGNORE_LAST)) begin
        ignoring <= 1'b0;
        age      <= 11'd0;
      end else if (collecting || ignoring) begin
        age <= age + 11'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Clock gate of the report buffers
  // --------------------------------------------------------------------------

  // The buffers change only when a report arrives and when the set closes,
  // and a set closes only while collecting or on a report's arrival, so they
  // take the clock only then. The enable is formed from registers of the
  // cycle before alone (the collecting flag and the transport's valid bits),
  // forced on in reset, and scan shift opens the gate. The window state and
  // the present bits stay on the free-running clock. The fit's gate takes
  // the same condition for the cycle in which the fit starts.
  logic data_clk;

  assign active = collecting | (report_valid != 8'd0);

  clock_gate u_data_gate (
    .clock       (clk),
    .enable      (active | !rst_n),
    .test_enable (scan_en),
    .clock_out   (data_clk)
  );

  // --------------------------------------------------------------------------
  //  Collection buffer
  // --------------------------------------------------------------------------

  logic [7:0][21:0] collect_delay;
  logic [7:0][15:0] collect_phase;
  logic [7:0][15:0] collect_metric;
  logic [7:0][21:0] delay_next;
  logic [7:0][15:0] phase_next;
  logic [7:0][15:0] metric_next;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      delay_next[k]  = accept[k] ? report_delay[k] : collect_delay[k];
      phase_next[k]  = accept[k] ? report_phase[k] : collect_phase[k];
      metric_next[k] = accept[k] ? report_metric[k] : collect_metric[k];
    end
  end

  always_ff @(posedge data_clk) begin
    collect_delay  <= delay_next;
    collect_phase  <= phase_next;
    collect_metric <= metric_next;
  end

  // --------------------------------------------------------------------------
  //  Fit buffer, loaded as the set closes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_present <= 8'd0;
    end else if (close) begin
      set_present <= present_next;
    end
  end

  always_ff @(posedge data_clk) begin
    if (close) begin
      set_delay  <= delay_next;
      set_phase  <= phase_next;
      set_metric <= metric_next;
    end
  end

  // --------------------------------------------------------------------------
  //  Late report flag, handed to the result at each publish
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late <= 1'b0;
    end else if (publish) begin
      late <= discard;
    end else if (discard) begin
      late <= 1'b1;
    end
  end

endmodule
