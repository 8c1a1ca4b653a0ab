// Autoharp-SBC shared constants

package autoharp_pkg;

  // address fields
  localparam int LINE_W = 27;
  localparam int TAG_W = 19;
  localparam int SET_W = 8;
  localparam int WORD_W = 21;
  localparam int CODE_W = 27;

  // queue index and ID widths
  localparam int IDX_W = 7;
  localparam int ID_W = 4;

  // request kinds, bit 3 set for writes
  localparam logic [3:0] KIND_READ_NOSNOOP = 4'd0;
  localparam logic [3:0] KIND_READ_ONCE = 4'd1;
  localparam logic [3:0] KIND_READ_SHARED = 4'd2;
  localparam logic [3:0] KIND_READ_CLEAN = 4'd3;
  localparam logic [3:0] KIND_READ_UNIQUE = 4'd4;
  localparam logic [3:0] KIND_CLEAN_UNIQUE = 4'd5;
  localparam logic [3:0] KIND_MAKE_UNIQUE = 4'd6;
  localparam logic [3:0] KIND_WRITE_NOSNOOP = 4'd8;
  localparam logic [3:0] KIND_WRITE_CLEAN = 4'd9;
  localparam logic [3:0] KIND_WRITE_BACK = 4'd10;
  localparam logic [3:0] KIND_EVICT = 4'd11;

  // duplicate-tag states
  localparam logic [1:0] STATE_INVALID = 2'b00;
  localparam logic [1:0] STATE_SHARED = 2'b01;
  localparam logic [1:0] STATE_UNIQUE = 2'b10;
  localparam logic [1:0] STATE_UNKNOWN = 2'b11;

  // snoop codes on AC
  localparam logic [3:0] ACSNOOP_READ_ONCE = 4'b0000;
  localparam logic [3:0] ACSNOOP_READ_SHARED = 4'b0001;
  localparam logic [3:0] ACSNOOP_READ_CLEAN = 4'b0010;
  localparam logic [3:0] ACSNOOP_READ_UNIQUE = 4'b0111;
  localparam logic [3:0] ACSNOOP_CLEAN_INVALID = 4'b1001;
  localparam logic [3:0] ACSNOOP_MAKE_INVALID = 4'b1101;

  // write jobs of the data phase
  localparam logic [1:0] WJOB_BUFFER = 2'd0;
  localparam logic [1:0] WJOB_CONFIG = 2'd1;
  localparam logic [1:0] WJOB_DISCARD = 2'd2;
  localparam logic [1:0] WJOB_NODATA = 2'd3;

  // snoop data jobs of the data phase
  localparam logic [1:0] CDJOB_FILL = 2'd0;
  localparam logic [1:0] CDJOB_FILL_MEMORY = 2'd1;
  localparam logic [1:0] CDJOB_MEMORY = 2'd2;
  localparam logic [1:0] CDJOB_DISCARD = 2'd3;

endpackage
