// ============================================================================
//  spine_output.sv
//  Fixed-point conversion and south result registers
// ============================================================================

module spine_output (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              fit_running,
  input  logic              out_valid,
  input  logic [3:0]        out_slot,
  input  logic [31:0]       out_value,
  input  logic [15:0]       phase_reference,
  input  logic              publish,
  input  logic              degenerate,
  input  logic              zero_weight,
  input  logic [7:0]        missing,
  input  logic              late,
  output logic              south_valid,
  output logic [23:0]       south_dispersion,
  output logic [15:0]       south_freq_offset,
  output logic [7:0][23:0]  south_deskew,
  output logic [10:0]       south_status
);

  localparam logic [3:0] SLOT_DISPERSION  = 4'd8;
  localparam logic [3:0] SLOT_FREQ_OFFSET = 4'd9;

  // --------------------------------------------------------------------------
  //  Clock gate of the conversion and staging registers
  // --------------------------------------------------------------------------

  // Results are issued only while the fit runs, so the conversion pipeline,
  // the slot tags and the staging registers take the clock only then and
  // while a result is in flight. The enable is formed from registers of the
  // cycle before alone, forced on in reset, and scan shift opens the gate.
  // The valid tags and the south registers stay on the free-running clock,
  // so south_clk_out stays matched to the port registers.
  logic [2:0] tag_valid;
  logic       data_clk;

  clock_gate u_data_gate (
    .clock       (clk),
    .enable      (fit_running | (tag_valid != 3'd0) | !rst_n),
    .test_enable (scan_en),
    .clock_out   (data_clk)
  );

  // --------------------------------------------------------------------------
  //  Conversion
  // --------------------------------------------------------------------------

  logic [1:0]  fraction_bytes;
  logic [15:0] offset;
  logic [23:0] fixed_value;

  always_comb begin
    fraction_bytes = 2'd1;
    offset         = 16'd0;
    if (out_slot == SLOT_DISPERSION) begin
      fraction_bytes = 2'd2;
    end
    if (out_slot == SLOT_FREQ_OFFSET) begin
      fraction_bytes = 2'd0;
      offset         = phase_reference;
    end
  end

  spine_ftoi u_ftoi (
    .clk            (data_clk),
    .value          (out_value),
    .fraction_bytes (fraction_bytes),
    .offset         (offset),
    .result         (fixed_value)
  );

  logic [2:0][3:0] tag_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], out_valid};
    end
  end

  always_ff @(posedge data_clk) begin
    tag_slot <= {tag_slot[1:0], out_slot};
  end

  // --------------------------------------------------------------------------
  //  Staging, so that every south output changes in one cycle
  // --------------------------------------------------------------------------

  logic [23:0]      staged_dispersion;
  logic [15:0]      staged_freq_offset;
  logic [7:0][23:0] staged_deskew;

  always_ff @(posedge data_clk) begin
    if (tag_valid[2]) begin
      if (tag_slot[2] == SLOT_DISPERSION) begin
        staged_dispersion <= fixed_value;
      end
      if (tag_slot[2] == SLOT_FREQ_OFFSET) begin
        staged_freq_offset <= fixed_value[15:0];
      end
      for (int k = 0; k < 8; k++) begin
        if (tag_slot[2] == 4'(k)) begin
          staged_deskew[k] <= fixed_value;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  //  South registers
  // --------------------------------------------------------------------------

  // A result that can't be computed holds the last good one: with the
  // degenerate flag (status bit 8) the dispersion and every deskew offset
  // keep the last result that had it clear, and with the zero-weight flag
  // (bit 9) the frequency offset keeps its last result too. All are zero
  // from reset until the first good result.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid       <= 1'b0;
      south_dispersion  <= 24'd0;
      south_freq_offset <= 16'd0;
      south_deskew      <= '0;
      south_status      <= 11'd0;
    end else begin
      south_valid <= publish;
      if (publish) begin
        if (!degenerate) begin
          south_dispersion <= staged_dispersion;
          south_deskew     <= staged_deskew;
        end
        if (!zero_weight) begin
          south_freq_offset <= staged_freq_offset;
        end
        south_status <= {late, zero_weight, degenerate, missing};
      end
    end
  end

endmodule
