// ============================================================================
//  spine_fit.sv
//  Weighted least-squares fit on the floating-point operators
// ============================================================================

module spine_fit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             may_start,
  input  logic             start,
  input  logic [7:0]       set_present,
  input  logic [7:0][21:0] set_delay,
  input  logic [7:0][15:0] set_phase,
  input  logic [7:0][15:0] set_metric,
  input  logic [7:0][15:0] freq,
  output logic             out_valid,
  output logic [3:0]       out_slot,
  output logic [31:0]      out_value,
  output logic [15:0]      phase_reference,
  output logic             publish,
  output logic             degenerate,
  output logic             zero_weight,
  output logic             running
);

  localparam logic [3:0] DET_ENTRY = 4'd12;
  localparam logic [3:0] MUL_BASE  = 4'd5;
  localparam logic [3:0] ADD_BASE  = 4'd10;

  // --------------------------------------------------------------------------
  //  Microcode
  // --------------------------------------------------------------------------

  logic       scan_valid;
  logic [2:0] scan_index;
  logic       conv_issue;
  logic [1:0] conv_kind;
  logic [2:0] conv_index;
  logic [2:0] conv_dst;
  logic       mul_issue;
  logic [3:0] mul_a;
  logic [3:0] mul_b;
  logic [3:0] mul_dst;
  logic       add_issue;
  logic [3:0] add_a;
  logic [3:0] add_b;
  logic       add_negate;
  logic [3:0] add_dst;
  logic       div_issue;
  logic [3:0] div_dst;
  logic       out_issue;
  logic [3:0] out_src;
  logic       check_det;

  spine_sequencer u_sequencer (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .scan_valid (scan_valid),
    .scan_index (scan_index),
    .conv_issue (conv_issue),
    .conv_kind  (conv_kind),
    .conv_index (conv_index),
    .conv_dst   (conv_dst),
    .mul_issue  (mul_issue),
    .mul_a      (mul_a),
    .mul_b      (mul_b),
    .mul_dst    (mul_dst),
    .add_issue  (add_issue),
    .add_a      (add_a),
    .add_b      (add_b),
    .add_negate (add_negate),
    .add_dst    (add_dst),
    .div_issue  (div_issue),
    .div_dst    (div_dst),
    .out_issue  (out_issue),
    .out_src    (out_src),
    .out_slot   (out_slot),
    .check_det  (check_det),
    .publish    (publish),
    .running    (running)
  );

  // --------------------------------------------------------------------------
  //  Clock gate of the datapath and its operands
  // --------------------------------------------------------------------------

  // The fit runs 136 cycles of a superframe, and its schedule writes every
  // result before its last step, so the operators, the register file, the
  // frequency copy and the guards take the clock only while the fit runs,
  // while results are in flight, and in any cycle in which it may start (the
  // capture's condition, since a fit starts as the set closes). The enable
  // is formed from registers of the cycle before alone, forced on in reset,
  // and scan shift opens the gate. The sequencer and the valid bits of the
  // result tags stay on the free-running clock.
  logic [1:0] conv_tag_valid;
  logic [3:0] mul_tag_valid;
  logic [4:0] add_tag_valid;
  logic       data_open;
  logic       data_clk;

  assign data_open = running | may_start | (conv_tag_valid != 2'd0) | (mul_tag_valid != 4'd0) |
                     (add_tag_valid != 5'd0);

  clock_gate u_data_gate (
    .clock       (clk),
    .enable      (data_open | !rst_n),
    .test_enable (scan_en),
    .clock_out   (data_clk)
  );

  // --------------------------------------------------------------------------
  //  Frequency copy, taken when the set closes
  // --------------------------------------------------------------------------

  logic [7:0][15:0] freq_copy;

  always_ff @(posedge data_clk) begin
    if (start) begin
      freq_copy <= freq;
    end
  end

  // --------------------------------------------------------------------------
  //  Phase reference and integer guards, one subcarrier a cycle
  // --------------------------------------------------------------------------

  logic [7:0][15:0] weight;
  logic [15:0]      scan_weight;
  logic [15:0]      scan_freq;
  logic [15:0]      best_weight;
  logic [2:0]       reference;
  logic             seen_weight;
  logic [15:0]      first_freq;
  logic             distinct_freq;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      weight[k] = set_present[k] ? set_metric[k] : 16'd0;
    end
  end

  assign scan_weight = weight[scan_index];
  assign scan_freq   = freq_copy[scan_index];

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      best_weight   <= 16'd0;
      reference     <= 3'd0;
      seen_weight   <= 1'b0;
      first_freq    <= 16'd0;
      distinct_freq <= 1'b0;
    end else if (scan_valid) begin
      if ((scan_index == 3'd0) || (scan_weight > best_weight)) begin
        best_weight <= scan_weight;
        reference   <= scan_index;
      end
      if (scan_index == 3'd0) begin
        seen_weight   <= scan_weight != 16'd0;
        first_freq    <= scan_freq;
        distinct_freq <= 1'b0;
      end else if (scan_weight != 16'd0) begin
        if (!seen_weight) begin
          seen_weight <= 1'b1;
          first_freq  <= scan_freq;
        end else if (scan_freq != first_freq) begin
          distinct_freq <= 1'b1;
        end
      end
    end
  end

  assign phase_reference = set_phase[reference];

  // --------------------------------------------------------------------------
  //  Conversion source
  // --------------------------------------------------------------------------

  logic [15:0] phase_difference;
  logic [23:0] conv_value;
  logic        conv_fraction8;

  assign phase_difference = set_phase[conv_index] - phase_reference;

  always_comb begin
    conv_fraction8 = 1'b0;
    case (conv_kind)
      2'd0: begin
        conv_value = {8'd0, weight[conv_index]};
      end
      2'd1: begin
        conv_value = {{8{freq_copy[conv_index][15]}}, freq_copy[conv_index]};
      end
      2'd2: begin
        conv_value     = {2'd0, set_delay[conv_index]};
        conv_fraction8 = 1'b1;
      end
      default: begin
        conv_value = {{8{phase_difference[15]}}, phase_difference};
      end
    endcase
  end

  // --------------------------------------------------------------------------
  //  Register file read ports
  // --------------------------------------------------------------------------

  logic [31:0] register_file [16];
  logic [31:0] mul_a_value;
  logic [31:0] mul_b_value;
  logic [31:0] add_a_value;
  logic [31:0] add_b_value;

  assign mul_a_value = register_file[mul_a];
  assign mul_b_value = register_file[mul_b];
  assign add_a_value = register_file[add_a];
  assign add_b_value = register_file[add_b] ^ {add_negate, 31'd0};
  assign out_value   = register_file[out_src];
  assign out_valid   = out_issue;

  // --------------------------------------------------------------------------
  //  Operators and their destination tags
  // --------------------------------------------------------------------------

  logic [31:0] conv_result;
  logic [31:0] mul_result;
  logic [31:0] add_result;
  logic [31:0] div_result;
  logic        div_done;

  spine_itof u_itof (
    .clk       (data_clk),
    .value     (conv_value),
    .fraction8 (conv_fraction8),
    .result    (conv_result)
  );

  spine_fmul u_fmul (
    .clk       (data_clk),
    .operand_a (mul_a_value),
    .operand_b (mul_b_value),
    .result    (mul_result)
  );

  spine_fadd u_fadd (
    .clk       (data_clk),
    .operand_a (add_a_value),
    .operand_b (add_b_value),
    .result    (add_result)
  );

  spine_fdiv u_fdiv (
    .clk       (data_clk),
    .rst_n     (rst_n),
    .start     (div_issue),
    .operand_a (mul_a_value),
    .operand_b (mul_b_value),
    .done      (div_done),
    .result    (div_result)
  );

  // Tags hold the entry within the class of the result, which keeps them
  // to three bits.
  logic [1:0][2:0] conv_tag_dst;
  logic [3:0][2:0] mul_tag_dst;
  logic [4:0][2:0] add_tag_dst;
  logic [2:0]      div_tag_dst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conv_tag_valid <= 2'd0;
      mul_tag_valid  <= 4'd0;
      add_tag_valid  <= 5'd0;
    end else begin
      conv_tag_valid <= {conv_tag_valid[0], conv_issue};
      mul_tag_valid  <= {mul_tag_valid[2:0], mul_issue};
      add_tag_valid  <= {add_tag_valid[3:0], add_issue};
    end
  end

  always_ff @(posedge data_clk) begin
    conv_tag_dst <= {conv_tag_dst[0], conv_dst};
    mul_tag_dst  <= {mul_tag_dst[2:0], 3'(mul_dst - MUL_BASE)};
    add_tag_dst  <= {add_tag_dst[3:0], 3'(add_dst - ADD_BASE)};
    if (div_issue) begin
      div_tag_dst <= 3'(div_dst - MUL_BASE);
    end
  end

  // --------------------------------------------------------------------------
  //  Register file write ports
  // --------------------------------------------------------------------------

  // Entries 0 to 4 take conversions, 5 to 9 products and quotients and
  // 10 to 15 sums, so no entry needs more than two write sources.
  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 5; i++) begin
      if (conv_tag_valid[1] && (conv_tag_dst[1] == 3'(i))) begin
        register_file[i] <= conv_result;
      end
    end
    for (int i = 5; i < 10; i++) begin
      if (mul_tag_valid[3] && (mul_tag_dst[3] == 3'(i - 5))) begin
        register_file[i] <= mul_result;
      end else if (div_done && (div_tag_dst == 3'(i - 5))) begin
        register_file[i] <= div_result;
      end
    end
    for (int i = 10; i < 16; i++) begin
      if (start) begin
        register_file[i] <= 32'd0;
      end else if (add_tag_valid[4] && (add_tag_dst[4] == 3'(i - 10))) begin
        register_file[i] <= add_result;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Determinant guard
  // --------------------------------------------------------------------------

  logic det_bad;

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      det_bad <= 1'b0;
    end else if (check_det) begin
      det_bad <= register_file[DET_ENTRY][31] || (register_file[DET_ENTRY][30:23] == 8'd0);
    end
  end

  assign degenerate  = det_bad || !distinct_freq;
  assign zero_weight = !seen_weight;

endmodule
