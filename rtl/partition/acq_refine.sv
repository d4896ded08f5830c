// -----------------------------------------------------------------------------
// acq_refine.sv
// Peak interpolation and CORDIC phase
// -----------------------------------------------------------------------------

module acq_refine #(
  parameter  int CORR_BITS = 6,
  localparam int SHIFT     = (2 * CORR_BITS > 14) ? 2 * CORR_BITS - 14 : 0,
  localparam int SUM_WIDTH = 2 * CORR_BITS + 9 - SHIFT
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 closing,
  input  logic                 closed,
  input  logic [9:0]           peak_index,
  input  logic [15:0]          peak_metric,
  input  logic [SUM_WIDTH-1:0] peak_re,
  input  logic [SUM_WIDTH-1:0] peak_im,
  input  logic [10:0]          peak_window_start,
  input  logic [63:0]          trace_data,
  output logic                 trace_read,
  output logic [7:0]           trace_address,
  output logic                 result_valid,
  output logic [21:0]          result_delay,
  output logic [15:0]          result_phase,
  output logic [15:0]          result_metric
);

  // Vector length grows by the CORDIC gain, below 2.33 times the largest sum
  localparam int XY_WIDTH = SUM_WIDTH + 2;

  localparam logic [3:0] STEP_NEIGHBOUR_B = 4'd0;
  localparam logic [3:0] STEP_CAPTURE_A   = 4'd0;
  localparam logic [3:0] STEP_CAPTURE_B   = 4'd1;
  localparam logic [3:0] STEP_SETUP       = 4'd2;
  localparam logic [3:0] STEP_DIVIDE      = 4'd3;
  localparam logic [3:0] STEP_LAST        = 4'd13;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic       busy;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      step         <= '0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= busy && step == STEP_LAST;
      if (closed) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != STEP_LAST;
        step <= step + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate of the data registers
  // ---------------------------------------------------------------------------

  // The data registers change only in the cycle of the closing flag and
  // while busy, so they take the clock only then; the sequence registers
  // above stay on the free-running clock. The enable is a register of the
  // cycle before, set from the closing flag's and the busy flag's next
  // values, forced on in reset, and scan shift opens the gate.
  logic busy_next;
  logic data_open;
  logic data_clk;

  assign busy_next = closed | (busy & (step != STEP_LAST));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_open <= 1'b0;
    end else begin
      data_open <= closing | busy_next;
    end
  end

  clock_gate u_data_gate (
    .clock       (clk),
    .enable      (data_open | !rst_n),
    .test_enable (scan_en),
    .clock_out   (data_clk)
  );

  // ---------------------------------------------------------------------------
  // Neighbour reads
  // ---------------------------------------------------------------------------

  logic [9:0]  index;
  logic [15:0] centre;
  logic [13:0] position;
  logic [7:0]  word_before;
  logic [7:0]  word_after;

  assign word_before   = 8'((peak_index - 10'd1) >> 2);
  assign word_after    = 8'((index + 10'd1) >> 2);
  assign trace_read    = closed | (busy && step == STEP_NEIGHBOUR_B);
  assign trace_address = closed ? word_before : word_after;

  always_ff @(posedge data_clk) begin
    if (closed) begin
      index    <= peak_index;
      centre   <= peak_metric;
      position <= {peak_window_start, 2'b00} + 14'(peak_index);
    end
  end

  logic [1:0]  lane_before;
  logic [1:0]  lane_after;
  logic [15:0] metric_before;
  logic [15:0] metric_after;

  assign lane_before = index[1:0] - 2'd1;
  assign lane_after  = index[1:0] + 2'd1;

  always_ff @(posedge data_clk) begin
    if (busy && step == STEP_CAPTURE_A) begin
      metric_before <= trace_data[16*lane_before +: 16];
    end
    if (busy && step == STEP_CAPTURE_B) begin
      metric_after <= trace_data[16*lane_after +: 16];
    end
  end

  // ---------------------------------------------------------------------------
  // Fraction by restoring division
  // ---------------------------------------------------------------------------

  logic signed [17:0] curvature;
  logic               flat;
  logic [15:0]        spread;
  logic [17:0]        remainder;
  logic [17:0]        divisor;
  logic [7:0]         quotient;
  logic               towards_before;
  logic               fraction_zero;
  logic [18:0]        trial;

  assign curvature = 18'(metric_before) + 18'(metric_after) - {1'b0, centre, 1'b0};
  assign flat      = !curvature[17] || index == 10'd0 || index == 10'd1023;
  assign spread    = metric_after > metric_before ? metric_after - metric_before : metric_before - metric_after;
  assign trial     = {remainder, 1'b0} - {1'b0, divisor};

  always_ff @(posedge data_clk) begin
    if (busy && step == STEP_SETUP) begin
      remainder      <= 18'(spread);
      divisor        <= 18'(-curvature) << 1;
      towards_before <= metric_before > metric_after;
      fraction_zero  <= flat;
    end else if (busy && step >= STEP_DIVIDE && step < STEP_DIVIDE + 4'd8) begin
      remainder <= trial[18] ? {remainder[16:0], 1'b0} : trial[17:0];
      quotient  <= {quotient[6:0], !trial[18]};
    end
  end

  // ---------------------------------------------------------------------------
  // CORDIC vectoring
  // ---------------------------------------------------------------------------

  logic signed [XY_WIDTH-1:0] x;
  logic signed [XY_WIDTH-1:0] y;
  logic [15:0]                z;
  logic signed [XY_WIDTH-1:0] x_shifted;
  logic signed [XY_WIDTH-1:0] y_shifted;
  logic [15:0]                angle;
  logic signed [XY_WIDTH-1:0] start_x;
  logic signed [XY_WIDTH-1:0] start_y;

  assign start_x   = XY_WIDTH'(signed'(peak_re));
  assign start_y   = XY_WIDTH'(signed'(peak_im));
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // The angle for the coming step is looked up a cycle early
  logic [3:0] next_step;

  assign next_step = closed ? 4'd0 : step + 4'd1;

  always_ff @(posedge data_clk) begin
    case (next_step)
      4'd0:    angle <= 16'd8192;
      4'd1:    angle <= 16'd4836;
      4'd2:    angle <= 16'd2555;
      4'd3:    angle <= 16'd1297;
      4'd4:    angle <= 16'd651;
      4'd5:    angle <= 16'd326;
      4'd6:    angle <= 16'd163;
      4'd7:    angle <= 16'd81;
      4'd8:    angle <= 16'd41;
      4'd9:    angle <= 16'd20;
      4'd10:   angle <= 16'd10;
      4'd11:   angle <= 16'd5;
      4'd12:   angle <= 16'd3;
      default: angle <= 16'd1;
    endcase
  end

  // A vector in the left half plane is first turned by half a revolution
  always_ff @(posedge data_clk) begin
    if (closed) begin
      x <= start_x[XY_WIDTH-1] ? -start_x : start_x;
      y <= start_x[XY_WIDTH-1] ? -start_y : start_y;
      z <= start_x[XY_WIDTH-1] ? 16'h8000 : 16'h0000;
    end else if (busy) begin
      if (!y[XY_WIDTH-1]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  logic signed [8:0] fraction;

  assign fraction      = fraction_zero ? 9'sd0 : towards_before ? -9'(quotient) : 9'(quotient);
  assign result_delay  = {position, 8'h00} + 22'(fraction);
  assign result_phase  = z;
  assign result_metric = centre;

endmodule
