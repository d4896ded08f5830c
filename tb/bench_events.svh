// -----------------------------------------------------------------------------
// bench_events.svh
// Stimulus event codes shared by both testbenches
// -----------------------------------------------------------------------------

// Event word: cycle [63:44], opcode [43:40], operand [39:0]
// Data operand: lanes [7:0], mode [9:8], diagonal set [11], source [14:12],
// source valid [15], lane value [31:16]
// Sweep operand: offset [7:0], kind [9:8], in core cycles [10]; or aim [11]
// with the core cycle of the next access in [31:12]
localparam logic [3:0] EVENT_END        = 4'd0;
localparam logic [3:0] EVENT_RUN        = 4'd1;
localparam logic [3:0] EVENT_GAP        = 4'd2;
localparam logic [3:0] EVENT_SOF        = 4'd3;
localparam logic [3:0] EVENT_POINTER    = 4'd4;
localparam logic [3:0] EVENT_DATA       = 4'd5;
localparam logic [3:0] EVENT_WINDOW     = 4'd6;
localparam logic [3:0] EVENT_CORE_RESET = 4'd7;
localparam logic [3:0] EVENT_REG_RESET  = 4'd8;
localparam logic [3:0] EVENT_WRITE      = 4'd9;
localparam logic [3:0] EVENT_READ       = 4'd10;
localparam logic [3:0] EVENT_READ_ALT   = 4'd11;
localparam logic [3:0] EVENT_SWEEP      = 4'd12;
localparam logic [3:0] EVENT_BYPASS     = 4'd13;
localparam logic [3:0] EVENT_WRAP       = 4'd14;
localparam logic [3:0] EVENT_MARK       = 4'd15;

localparam logic [1:0] MODE_SUPERFRAME = 2'd0;
localparam logic [1:0] MODE_CONSTANT   = 2'd1;
localparam logic [1:0] MODE_ZERO       = 2'd2;
localparam logic [1:0] MODE_LANE       = 2'd3;

localparam int SUPERFRAME_WORDS = 2048;
localparam int MAX_EVENTS       = 8192;
localparam int MAX_ERRORS_SHOWN = 20;

// Every lane I = 40, Q = -24
localparam logic [127:0] CONSTANT_WORD = {8{16'hE828}};
