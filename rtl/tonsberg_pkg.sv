// Shared sizes and the slot format of the scheduler.
package tonsberg_pkg;

  // SIZES
  localparam int LANES = 6;
  localparam int GROUP = 4;
  localparam int SLOTS = 8;
  localparam int LINES = 64;
  localparam int WINDOW = 16;
  localparam int LINE_W = 8;
  localparam int TAG_W = 9;
  localparam int ROB_W = 7;
  localparam int AREG_W = 5;
  localparam int LANE_W = 3;
  localparam int LAT_W = 4;
  localparam int PCH_W = 9;
  localparam int XLEN = 64;

  // RING CONFIGURATION
  localparam int MIN_SLACK_FLOOR = 3;
  localparam int MIN_SLACK_RESET = 3;
  localparam int MAX_LEAD_FLOOR = 8;
  localparam int MAX_LEAD_CEILING = 56;
  localparam int MAX_LEAD_RESET = 48;

  // SLOT FORMAT
  // A hint bit of 1 means the source is expected from the bypass network.
  typedef struct packed {
    logic used_b;
    logic used_a;
    logic hint_b;
    logic hint_a;
    logic [LANE_W-1:0] lane;
    logic [TAG_W-1:0] tag_b;
    logic [TAG_W-1:0] tag_a;
    logic [ROB_W-1:0] rob;
  } slot_t;

endpackage
