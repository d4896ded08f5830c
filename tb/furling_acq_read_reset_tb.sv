// -----------------------------------------------------------------------------
// furling_acq_read_reset_tb.sv
// Register read data against core resets: a read whose acknowledge is in
// flight when a core reset begins, and writes acknowledged after a reset
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module furling_acq_read_reset_tb;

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
  // Design, in bypass, so that the core clock is ref_clk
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
  // Checks
  // ---------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_FREQ0      = 8'h08;
  localparam logic [7:0]  ADDR_FREQ1      = 8'h09;
  localparam logic [31:0] ID_VALUE        = 32'h46410001;
  localparam int          HANDSHAKE_LIMIT = 500;
  localparam int          RESET_CYCLES    = 16;   // Specification 7.2, the minimum
  localparam int          LAST_OFFSET     = 24;   // core cycles after the access

  int          errors = 0;
  string       label  = "start";
  logic [31:0] expected_rdata;   // reg_rdata owed at the next acknowledge
  bit          hold_rdata = 1'b0;
  logic [31:0] held_rdata;
  logic        ack_before = 1'b0;

  // Sampled between reg_clk edges. Every acknowledge, read or write, must
  // show the word owed: the read data for a read, the last read data for a
  // write (Interface Description 4.2).
  always @(negedge reg_clk) begin
    if (reg_ack && !ack_before && reg_rdata !== expected_rdata) begin
      $error("%s: reg_ack rose with reg_rdata %h, expected %h", label, reg_rdata, expected_rdata);
      errors++;
    end
    if (hold_rdata && reg_rdata !== held_rdata) begin
      $error("%s: reg_rdata changed to %h with no acknowledge, expected %h held", label, reg_rdata,
             held_rdata);
      errors++;
    end
    ack_before = reg_ack;
  end

  // ---------------------------------------------------------------------------
  // Host
  // ---------------------------------------------------------------------------

  // Raises a request just after a reg_clk edge, so that the next edge samples
  // it, and gives the time of that edge
  task automatic raise(input logic write, input logic [7:0] addr, input logic [31:0] data,
                       output realtime sampled);
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    @(posedge reg_clk);
    sampled = $realtime;
  endtask

  // Holds the request until reg_ack is high, then ends the handshake
  task automatic complete(input logic [7:0] addr);
    int waited;

    waited = 0;
    while (!reg_ack && waited < HANDSHAKE_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (!reg_ack) begin
      $error("%s: access to %h never acknowledged", label, addr);
      errors++;
    end
    reg_req <= 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < HANDSHAKE_LIMIT);
    if (reg_ack) begin
      $error("%s: acknowledge of %h never fell", label, addr);
      errors++;
    end
  endtask

  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data);
    realtime ignored;

    raise(write, addr, data, ignored);
    complete(addr);
  endtask

  // A core reset of the given length, begun a quarter period before the
  // core edge given, counted from the edge after the request's sampling edge
  task automatic core_reset_at(input int edge_number, input int cycles);
    repeat (edge_number - 1) @(posedge ref_clk);
    #(0.75 * period_ns);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge ref_clk);
    #(0.25 * period_ns);
    core_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  initial begin
    realtime sampled;
    int      reads;

    reads = 0;
    expected_rdata = 32'd0;
    repeat (8) @(posedge reg_clk);
    reg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) @(posedge reg_clk);

    // Case 1: a read of ID whose core access is at core edge c, the 3rd after
    // the sampling reg_clk edge, met by a core reset of the minimum length
    // that begins a quarter period before core edge c + k, for k from 0 (the
    // reset comes before the access, which is then made after it) to well
    // past the capture on the register side. Each k is run at four phases of
    // the core clock against reg_clk, which moves by 4 ns less four core
    // periods for each reg_clk cycle waited. Each read is followed by a
    // write, whose acknowledge must repeat ID, and a read-back of the write.
    for (int n = 0; n < 4 * (LAST_OFFSET + 1); n++) begin
      int k;
      int phase;

      k     = n / 4;
      phase = n % 4;
      repeat (phase) @(posedge reg_clk);
      label = $sformatf("read of ID, core reset at access + %0d, phase %0d", k, phase);
      expected_rdata = ID_VALUE;
      raise(1'b0, ADDR_ID, 32'd0, sampled);
      fork
        core_reset_at(3 + k, RESET_CYCLES);
        complete(ADDR_ID);
      join
      repeat (4) @(posedge reg_clk);

      label = $sformatf("write after the read of ID with a core reset at access + %0d, phase %0d", k, phase);
      access(1'b1, ADDR_FREQ0, 32'(n + 1));
      label = $sformatf("read-back after the read of ID with a core reset at access + %0d, phase %0d", k,
                        phase);
      expected_rdata = 32'(n + 1);
      access(1'b0, ADDR_FREQ0, 32'd0);
      reads++;
      repeat (3) @(posedge reg_clk);
    end

    // Case 2: a core reset with no access in flight leaves reg_rdata as the
    // last read left it, and the next write's acknowledge repeats it
    label = "write FREQ0";
    access(1'b1, ADDR_FREQ0, 32'h1234);
    label = "read FREQ0";
    expected_rdata = 32'h00001234;
    access(1'b0, ADDR_FREQ0, 32'd0);
    held_rdata = 32'h00001234;
    hold_rdata = 1'b1;
    label = "core reset of 20 cycles with no access";
    @(posedge ref_clk);
    core_reset_at(1, 20);
    repeat (8) @(posedge reg_clk);
    label = "write FREQ1 after the core reset";
    access(1'b1, ADDR_FREQ1, 32'h0055);
    hold_rdata = 1'b0;
    label = "read FREQ1 after the core reset";
    expected_rdata = 32'h00000055;
    access(1'b0, ADDR_FREQ1, 32'd0);
    label = "read FREQ0 after the core reset";
    expected_rdata = 32'h00000000;
    access(1'b0, ADDR_FREQ0, 32'd0);

    // A reset of the register side clears the read word, and a write before
    // the next read repeats zero
    label = "reg_rst_n with a read word held";
    expected_rdata = ID_VALUE;
    access(1'b0, ADDR_ID, 32'd0);
    @(posedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #1.0;
    if (reg_rdata !== 32'd0) begin
      $error("%s: reg_rdata %h after reg_rst_n, expected 0", label, reg_rdata);
      errors++;
    end
    label = "write after reg_rst_n";
    expected_rdata = 32'd0;
    access(1'b1, ADDR_FREQ1, 32'h0066);

    $display("read data: %0d core reset positions, %0d errors", reads, errors);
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
    #100000;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
