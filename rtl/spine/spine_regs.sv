// ============================================================================
//  spine_regs.sv
//  Register port handshake and register map
// ============================================================================

module spine_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [15:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  input  logic             south_valid,
  input  logic [23:0]      south_dispersion,
  input  logic [15:0]      south_freq_offset,
  input  logic [10:0]      south_status,
  output logic [10:0]      window_start,
  output logic [7:0][15:0] freq
);

  localparam logic [31:0] ID_VALUE = 32'h46410001;

  // ==========================================================================
  //  Register clock side
  // ==========================================================================

  logic request;
  logic core_ack;
  logic ack_seen;
  logic [31:0] read_data;

  // The acknowledge synchronizer is left out of reg_rst_n, so that after a
  // reset of this side alone an acknowledge still high in the core holds off
  // the next request.
  sync_bit u_ack_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      // The request follows the host's level once raised. Holding it until
      // reg_ack rose would resend an access whose acknowledge a core reset
      // cleared after the host had seen it, and that late acknowledge would
      // then answer the host's next request.
      if (request) begin
        request <= reg_req;
      end else begin
        request <= reg_req && !ack_seen && !reg_ack;
      end
      reg_ack <= ack_seen && (request || reg_ack);
    end
  end

  // The read word is loaded on a read's acknowledge alone, so a write's
  // acknowledge repeats the last read data. read_data is held from the read
  // access until well after this capture (see the read data below).
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else if (request && ack_seen && !reg_ack && !reg_write) begin
      reg_rdata <= read_data;
    end
  end

  // ==========================================================================
  //  Core clock side
  // ==========================================================================

  logic request_seen;
  logic access;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign access = request_seen && !core_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= request_seen;
    end
  end

  // --------------------------------------------------------------------------
  //  Writable registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_start <= 11'd0;
      freq         <= '0;
    end else if (access && reg_write) begin
      if (reg_addr == 8'h01) begin
        window_start <= reg_wdata[10:0];
      end
      for (int k = 0; k < 8; k++) begin
        if (reg_addr == 8'h08 + 8'(k)) begin
          freq[k] <= reg_wdata[15:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Result counter
  // --------------------------------------------------------------------------

  logic [15:0] result_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= 16'd0;
    end else if (south_valid) begin
      result_count <= result_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  //  Held flag, STATUS bit 11
  // --------------------------------------------------------------------------

  // The flag is set by each result that the south registers publish with
  // status bit 8 set, in the cycle in which south_valid shows it, and is
  // cleared by a read of STATUS. A read in that same cycle returns the flag
  // as it stood before the result, and the flag stays set, so the result is
  // never lost between two reads. Only a core reset clears it otherwise.

  logic held;
  logic status_read;

  assign status_read = access && !reg_write && (reg_addr == 8'h02);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (south_valid && south_status[8]) begin
      held <= 1'b1;
    end else if (status_read) begin
      held <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  //  Read data, held until the next access
  // --------------------------------------------------------------------------

  logic [31:0] selected;

  always_comb begin
    selected = 32'd0;
    case (reg_addr)
      8'h00: selected = ID_VALUE;
      8'h01: selected = {21'd0, window_start};
      8'h02: selected = {20'd0, held, south_status};
      8'h03: selected = {16'd0, result_count};
      8'h04: selected = {{8{south_dispersion[23]}}, south_dispersion};
      8'h05: selected = {{16{south_freq_offset[15]}}, south_freq_offset};
      8'h08: selected = {16'd0, freq[0]};
      8'h09: selected = {16'd0, freq[1]};
      8'h0A: selected = {16'd0, freq[2]};
      8'h0B: selected = {16'd0, freq[3]};
      8'h0C: selected = {16'd0, freq[4]};
      8'h0D: selected = {16'd0, freq[5]};
      8'h0E: selected = {16'd0, freq[6]};
      8'h0F: selected = {16'd0, freq[7]};
      default: selected = 32'd0;
    endcase
  end

  // The read word has no core reset, since the register side can still be
  // capturing it when a core reset begins. It changes only at a read access,
  // and after one the next comes only once the acknowledge has crossed back
  // and the request has fallen and risen again, or after a core reset of at
  // least 16 cycles and the two synchronizers behind it: in each case after
  // the register side has captured it, within 3 reg_clk edges of the access.
  always_ff @(posedge clk) begin
    if (access && !reg_write) begin
      read_data <= selected;
    end
  end

endmodule
