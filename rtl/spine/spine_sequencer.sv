// ============================================================================
//  spine_sequencer.sv
//  Fixed microcode schedule of the spine fit
// ============================================================================

module spine_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       scan_valid,
  output logic [2:0] scan_index,
  output logic       conv_issue,
  output logic [1:0] conv_kind,
  output logic [2:0] conv_index,
  output logic [2:0] conv_dst,
  output logic       mul_issue,
  output logic [3:0] mul_a,
  output logic [3:0] mul_b,
  output logic [3:0] mul_dst,
  output logic       add_issue,
  output logic [3:0] add_a,
  output logic [3:0] add_b,
  output logic       add_negate,
  output logic [3:0] add_dst,
  output logic       div_issue,
  output logic [3:0] div_dst,
  output logic       out_issue,
  output logic [3:0] out_src,
  output logic [3:0] out_slot,
  output logic       check_det,
  output logic       publish,
  output logic       running
);

  // --------------------------------------------------------------------------
  //  Register file entries
  // --------------------------------------------------------------------------

  localparam logic [3:0] W   = 4'd0;
  localparam logic [3:0] F0  = 4'd1;
  localparam logic [3:0] T   = 4'd3;
  localparam logic [3:0] P   = 4'd4;
  localparam logic [3:0] WF  = 4'd5;
  localparam logic [3:0] WT  = 4'd6;
  localparam logic [3:0] WP  = 4'd7;
  localparam logic [3:0] WFT = 4'd8;
  localparam logic [3:0] WFF = 4'd9;
  localparam logic [3:0] S   = 4'd10;
  localparam logic [3:0] SF  = 4'd11;
  localparam logic [3:0] SFF = 4'd12;
  localparam logic [3:0] ST  = 4'd13;
  localparam logic [3:0] SFT = 4'd14;
  localparam logic [3:0] SP  = 4'd15;

  localparam logic [1:0] KIND_WEIGHT = 2'd0;
  localparam logic [1:0] KIND_FREQ   = 2'd1;
  localparam logic [1:0] KIND_DELAY  = 2'd2;
  localparam logic [1:0] KIND_PHASE  = 2'd3;

  localparam logic [3:0] SLOT_DISPERSION  = 4'd8;
  localparam logic [3:0] SLOT_FREQ_OFFSET = 4'd9;

  // --------------------------------------------------------------------------
  //  Schedule points, in cycles after the fit starts
  // --------------------------------------------------------------------------

  localparam logic [7:0] LOOP_FIRST = 8'd5;
  localparam logic [7:0] LOOP_LAST  = 8'd64;
  localparam logic [7:0] FINAL      = 8'd65;
  localparam logic [7:0] LAST_STEP  = FINAL + 8'd69;

  // --------------------------------------------------------------------------
  //  Step, slot and iteration counters
  // --------------------------------------------------------------------------

  logic [7:0] step;
  logic [2:0] slot;
  logic [3:0] iteration;
  logic       in_loop;
  logic       in_final;
  logic [7:0] final_step;

  assign in_loop    = running && (step >= LOOP_FIRST) && (step <= LOOP_LAST);
  assign in_final   = running && (step >= FINAL);
  assign final_step = step - FINAL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      step      <= 8'd0;
      slot      <= 3'd0;
      iteration <= 4'd0;
    end else if (start) begin
      running   <= 1'b1;
      step      <= 8'd0;
      slot      <= 3'd0;
      iteration <= 4'd0;
    end else if (running) begin
      step <= step + 8'd1;
      if (step == LAST_STEP) begin
        running <= 1'b0;
      end
      if (in_loop) begin
        if (slot == 3'd5) begin
          slot      <= 3'd0;
          iteration <= iteration + 4'd1;
        end else begin
          slot <= slot + 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Loop body, six slots per subcarrier
  // --------------------------------------------------------------------------

  // Stage 0 works on subcarrier iteration, stage 1 on the one before and
  // stage 2 on the one before that, so three subcarriers are in flight.
  logic       stage0;
  logic       stage1;
  logic       stage2;
  logic [2:0] index0;
  logic [3:0] freq0;
  logic [3:0] freq1;

  assign stage0 = iteration <= 4'd7;
  assign stage1 = (iteration >= 4'd1) && (iteration <= 4'd8);
  assign stage2 = iteration >= 4'd2;
  assign index0 = iteration[2:0];
  assign freq0  = F0 + {3'd0, iteration[0]};
  assign freq1  = F0 + {3'd0, !iteration[0]};

  // --------------------------------------------------------------------------
  //  Final section streams
  // --------------------------------------------------------------------------

  logic [2:0] convert_index;
  logic       product_odd;
  logic       offset_odd;
  logic [2:0] output_index;
  logic [3:0] product_entry;
  logic [3:0] offset_entry;
  logic [3:0] output_entry;

  assign convert_index = 3'(final_step - 8'd44);
  assign product_odd   = !final_step[0];
  assign offset_odd    = final_step[0];
  assign output_index  = 3'(final_step - 8'd58);
  assign product_entry = product_odd ? WT : WFF;
  assign offset_entry  = offset_odd ? WT : WFF;
  assign output_entry  = output_index[0] ? SP : S;

  // --------------------------------------------------------------------------
  //  Microcode
  // --------------------------------------------------------------------------

  always_comb begin
    scan_valid = running && (step <= 8'd7);
    scan_index = step[2:0];
    conv_issue = 1'b0;
    conv_kind  = KIND_WEIGHT;
    conv_index = index0;
    conv_dst   = W[2:0];
    mul_issue  = 1'b0;
    mul_a      = W;
    mul_b      = W;
    mul_dst    = WF;
    add_issue  = 1'b0;
    add_a      = S;
    add_b      = W;
    add_negate = 1'b0;
    add_dst    = S;
    div_issue  = 1'b0;
    div_dst    = WF;
    out_issue  = 1'b0;
    out_src    = S;
    out_slot   = 4'd0;
    check_det  = 1'b0;
    publish    = 1'b0;

    if (in_loop) begin
      case (slot)
        3'd0: begin
          conv_issue = stage0;
          conv_kind  = KIND_WEIGHT;
          conv_dst   = W[2:0];
          mul_issue  = stage1;
          mul_a      = W;
          mul_b      = T;
          mul_dst    = WT;
          add_issue  = stage2;
          add_a      = SP;
          add_b      = WP;
          add_dst    = SP;
        end
        3'd1: begin
          conv_issue = stage0;
          conv_kind  = KIND_FREQ;
          conv_dst   = freq0[2:0];
          mul_issue  = stage1;
          mul_a      = W;
          mul_b      = P;
          mul_dst    = WP;
          add_issue  = stage1;
          add_a      = S;
          add_b      = W;
          add_dst    = S;
        end
        3'd2: begin
          conv_issue = stage0;
          conv_kind  = KIND_DELAY;
          conv_dst   = T[2:0];
          add_issue  = stage2;
          add_a      = SFT;
          add_b      = WFT;
          add_dst    = SFT;
        end
        3'd3: begin
          conv_issue = stage0;
          conv_kind  = KIND_PHASE;
          conv_dst   = P[2:0];
          mul_issue  = stage1;
          mul_a      = WF;
          mul_b      = T;
          mul_dst    = WFT;
          add_issue  = stage1;
          add_a      = SF;
          add_b      = WF;
          add_dst    = SF;
        end
        3'd4: begin
          mul_issue  = stage0;
          mul_a      = W;
          mul_b      = freq0;
          mul_dst    = WF;
          add_issue  = stage2;
          add_a      = SFF;
          add_b      = WFF;
          add_dst    = SFF;
        end
        default: begin
          mul_issue  = stage1;
          mul_a      = WF;
          mul_b      = freq1;
          mul_dst    = WFF;
          add_issue  = stage1;
          add_a      = ST;
          add_b      = WT;
          add_dst    = ST;
        end
      endcase
    end

    if (in_final) begin
      case (final_step)
        8'd0: begin
          div_issue = 1'b1;
          mul_a     = SP;
          mul_b     = S;
          div_dst   = WFF;
        end
        8'd1: begin
          mul_issue = 1'b1;
          mul_a     = SF;
          mul_b     = SF;
          mul_dst   = WF;
        end
        8'd2: begin
          mul_issue = 1'b1;
          mul_a     = SF;
          mul_b     = ST;
          mul_dst   = WT;
        end
        8'd3: begin
          mul_issue = 1'b1;
          mul_a     = SF;
          mul_b     = SFT;
          mul_dst   = WP;
        end
        8'd4: begin
          mul_issue = 1'b1;
          mul_a     = S;
          mul_b     = SFT;
          mul_dst   = WFT;
        end
        8'd5: begin
          mul_issue = 1'b1;
          mul_a     = S;
          mul_b     = SFF;
          mul_dst   = WFF;
        end
        8'd6: begin
          mul_issue = 1'b1;
          mul_a     = SFF;
          mul_b     = ST;
          mul_dst   = WT;
        end
        8'd9: begin
          add_issue  = 1'b1;
          add_a      = WFT;
          add_b      = WT;
          add_negate = 1'b1;
          add_dst    = SF;
        end
        8'd10: begin
          add_issue  = 1'b1;
          add_a      = WFF;
          add_b      = WF;
          add_negate = 1'b1;
          add_dst    = SFF;
        end
        8'd11: begin
          add_issue  = 1'b1;
          add_a      = WT;
          add_b      = WP;
          add_negate = 1'b1;
          add_dst    = ST;
        end
        8'd16: begin
          out_issue = 1'b1;
          out_src   = WFF;
          out_slot  = SLOT_FREQ_OFFSET;
        end
        8'd17: begin
          div_issue = 1'b1;
          mul_a     = ST;
          mul_b     = SFF;
          div_dst   = WP;
          check_det = 1'b1;
        end
        8'd32: begin
          div_issue = 1'b1;
          mul_a     = SF;
          mul_b     = SFF;
          div_dst   = WFT;
        end
        8'd69: begin
          publish = 1'b1;
        end
        default: begin
        end
      endcase

      // deskew offsets, one subcarrier a cycle in each stream
      if ((final_step >= 8'd44) && (final_step <= 8'd51)) begin
        conv_issue = 1'b1;
        conv_kind  = KIND_FREQ;
        conv_index = convert_index;
        conv_dst   = F0[2:0] + {2'd0, convert_index[0]};
      end
      if ((final_step >= 8'd47) && (final_step <= 8'd54)) begin
        mul_issue = 1'b1;
        mul_a     = WFT;
        mul_b     = F0 + {3'd0, product_odd};
        mul_dst   = product_entry;
      end
      if (final_step == 8'd48) begin
        out_issue = 1'b1;
        out_src   = WFT;
        out_slot  = SLOT_DISPERSION;
      end
      if ((final_step >= 8'd52) && (final_step <= 8'd59)) begin
        add_issue = 1'b1;
        add_a     = WP;
        add_b     = offset_entry;
        add_dst   = offset_odd ? SP : S;
      end
      if ((final_step >= 8'd58) && (final_step <= 8'd65)) begin
        out_issue = 1'b1;
        out_src   = output_entry;
        out_slot  = {1'b0, output_index};
      end
    end
  end

endmodule
