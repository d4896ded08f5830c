// -----------------------------------------------------------------------------
// acq_input.sv
// Input capture, quantization and superframe window control
// -----------------------------------------------------------------------------

module acq_input #(
  parameter  int CORR_BITS   = 6,
  localparam int SAMPLE_BITS = 16 * CORR_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [127:0]           sc_data,
  input  logic                   sc_valid,
  input  logic                   sc_sof,
  input  logic [10:0]            cfg_window_start,
  output logic                   advance,
  output logic [SAMPLE_BITS-1:0] sample,
  output logic                   live,
  output logic                   primed,
  output logic                   window,
  output logic                   first,
  output logic                   last,
  output logic [10:0]            window_start
);

  localparam int DROP = 8 - CORR_BITS;
  localparam logic signed [8:0] HALF  = 9'sd1 <<< DROP >>> 1;
  localparam logic signed [8:0] LIMIT = (9'sd1 <<< (CORR_BITS - 1)) - 9'sd1;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [127:0] data_port;
  logic         marker_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= sc_valid;
    end
  end

  // Only a word taken with sc_valid high moves on, so these registers load
  // every cycle and sc_valid drives no enables.
  always_ff @(posedge clk) begin
    data_port   <= sc_data;
    marker_port <= sc_sof;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_start <= '0;
    end else if (sc_valid && sc_sof) begin
      window_start <= cfg_window_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Quantization
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 16; lane++) begin : g_quantize
    logic signed [8:0] rounded;
    logic signed [8:0] scaled;

    assign rounded = 9'(signed'(data_port[8*lane +: 8])) + HALF;
    assign scaled  = rounded >>> DROP;

    always_ff @(posedge clk) begin
      if (advance) begin
        if (scaled > LIMIT) begin
          sample[CORR_BITS*lane +: CORR_BITS] <= CORR_BITS'(LIMIT);
        end else if (scaled < -LIMIT) begin
          sample[CORR_BITS*lane +: CORR_BITS] <= CORR_BITS'(-LIMIT);
        end else begin
          sample[CORR_BITS*lane +: CORR_BITS] <= CORR_BITS'(scaled);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window control
  // ---------------------------------------------------------------------------

  logic [10:0] count;
  logic        armed;
  logic        open;
  logic [7:0]  window_word;
  logic [1:0]  guard;
  logic [6:0]  accepted;

  logic [10:0] word_count;
  logic        armed_now;
  logic        hit;
  logic        opens;
  logic        in_window;
  logic [7:0]  index;
  logic        closing;

  assign word_count = marker_port ? 11'd0 : count;
  assign armed_now  = marker_port | armed;
  assign hit        = armed_now && (word_count == window_start);
  assign opens      = hit && accepted[6] && (guard == 2'd0);
  assign in_window  = opens | (open & ~marker_port);
  assign index      = opens ? 8'd0 : window_word;
  assign closing    = in_window && (index == 8'd255);

  // The marker resets the count, so the count needs no reset of its own
  always_ff @(posedge clk) begin
    if (advance) begin
      count       <= word_count + 11'd1;
      window_word <= index + 8'd1;
    end
  end

  // Refine reads the trace for three words after a window closes, so no
  // window may open in that time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed    <= 1'b0;
      open     <= 1'b0;
      guard    <= '0;
      accepted <= '0;
    end else if (advance) begin
      armed <= armed_now & ~hit;
      open  <= in_window & ~closing;
      if (closing) begin
        guard <= 2'd3;
      end else if (guard != 2'd0) begin
        guard <= guard - 2'd1;
      end
      if (!accepted[6]) begin
        accepted <= accepted + 7'd1;
      end
    end
  end

  // Word tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live   <= 1'b0;
      primed <= 1'b0;
      window <= 1'b0;
      first  <= 1'b0;
      last   <= 1'b0;
    end else if (advance) begin
      live   <= 1'b1;
      primed <= accepted[6];
      window <= in_window;
      first  <= opens;
      last   <= closing;
    end
  end

endmodule
