// -----------------------------------------------------------------------------
// furling_acq_regs_tb.sv
// Register port against core resets in every handshake phase
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module furling_acq_regs_tb;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real period_ns = 0.941176;
  logic ref_clk  = 1'b0;
  logic reg_clk  = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) ref_clk = ~ref_clk;
  end

  always #2.0 reg_clk = ~reg_clk;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic [127:0] idle_data = '0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n  = 1'b0;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [7:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         south_valid;
  logic [23:0]  south_dispersion;
  logic [15:0]  south_freq_offset;
  logic [191:0] south_deskew;
  logic [10:0]  south_status;
  logic [35:0]  scan_out;

  furling_acq dut (
    .north_sc0_data (idle_data), .north_sc0_valid (1'b0), .north_sc0_sof (1'b0),
    .north_sc1_data (idle_data), .north_sc1_valid (1'b0), .north_sc1_sof (1'b0),
    .north_sc2_data (idle_data), .north_sc2_valid (1'b0), .north_sc2_sof (1'b0),
    .north_sc3_data (idle_data), .north_sc3_valid (1'b0), .north_sc3_sof (1'b0),
    .north_sc4_data (idle_data), .north_sc4_valid (1'b0), .north_sc4_sof (1'b0),
    .north_sc5_data (idle_data), .north_sc5_valid (1'b0), .north_sc5_sof (1'b0),
    .north_sc6_data (idle_data), .north_sc6_valid (1'b0), .north_sc6_sof (1'b0),
    .north_sc7_data (idle_data), .north_sc7_valid (1'b0), .north_sc7_sof (1'b0),
    .ref_clk           (ref_clk),
    .south_valid       (south_valid),
    .south_dispersion  (south_dispersion),
    .south_freq_offset (south_freq_offset),
    .south_deskew      (south_deskew),
    .south_status      (south_status),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_clk          (scan_clk),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (36'd0),
    .scan_out          (scan_out),
    .core_rst_n        (core_rst_n),
    .pll_bypass        (1'b1)
  );

  // ---------------------------------------------------------------------------
  // Host
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDR_WINDOW_START = 8'h01;
  localparam logic [7:0] ADDR_FREQ0        = 8'h08;
  localparam int         HANDSHAKE_LIMIT   = 500;

  int errors = 0;

  // One four-phase access, with a bound on each wait so that a hang fails
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] read_value);
    int waited;

    @(posedge reg_clk);
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= data;
    reg_req   <= 1'b1;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < HANDSHAKE_LIMIT);
    if (!reg_ack) begin
      $error("access to %h never acknowledged", addr);
      errors++;
    end
    read_value = reg_rdata;
    reg_req <= 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < HANDSHAKE_LIMIT);
    if (reg_ack) begin
      $error("acknowledge of %h never fell", addr);
      errors++;
    end
  endtask

  // Core reset of the minimum length, started a given time after a request
  task automatic pulse_core_reset(input real delay_ns);
    #(delay_ns);
    core_rst_n = 1'b0;
    repeat (16) @(posedge ref_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  // A core reset is started at every point of a write's handshake. The host
  // then writes FREQ0 at once and reads it back. Every acknowledged write
  // that begins after the reset must be performed exactly once, so the read
  // returns the value written.
  initial begin
    logic [31:0] ignored;
    logic [31:0] value;
    logic [31:0] expected;
    int          steps;
    real         offset_ns;
    realtime     reset_start;
    realtime     second_start;

    steps = 0;
    repeat (8) @(posedge reg_clk);
    reg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) @(posedge reg_clk);

    for (int hold = 0; hold < 2; hold++) begin
      for (int step = 0; step < 120; step++) begin
        offset_ns = 0.5 * step;
        expected  = 32'h1000 + step + 256 * hold;

        fork
          begin
            reset_start = $realtime + offset_ns;
            pulse_core_reset(offset_ns);
          end
          begin
            access(1'b1, ADDR_WINDOW_START, 32'(step), ignored);
            repeat (hold) @(posedge reg_clk);
            second_start = $realtime;
            access(1'b1, ADDR_FREQ0, expected, ignored);
          end
        join

        access(1'b0, ADDR_FREQ0, 32'd0, value);

        // A reset that began after the second write was raised may have
        // cleared that write, which the interface allows.
        if (value[15:0] != expected[15:0] && !(reset_start > second_start && value[15:0] == 16'd0)) begin
          $error("reset at %0.1f ns into a write, hold %0d: FREQ0 reads %h, expected %h",
                 offset_ns, hold, value[15:0], expected[15:0]);
          errors++;
        end
        steps++;
        repeat (4) @(posedge reg_clk);
      end
    end

    $display("register port: %0d reset positions, %0d errors", steps, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #200000;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
