// Scheat-DDE shared sizes
package dde_pkg;

  // lane unpack rate, values per cycle (1 or 2); the rate-2 derivative's
  // design files define DDE_LANE_RATE
`ifdef DDE_LANE_RATE
  localparam int LANE_RATE = `DDE_LANE_RATE;
`else
  localparam int LANE_RATE = 1;
`endif

  // lane storage
  localparam int LANE_WORDS = 64;
  localparam int LANE_DESCS = 4;
  localparam int TOTAL_CREDITS = 4;
  localparam int BASE_SLOTS = 2;

  // top queues fed by the front end
  localparam int PAGE_QUEUE = 4;
  localparam int FIRST_QUEUE = 4;

  // lane drain: first beat this many cycles after the grant at the lane pin
  localparam int DRAIN_LATENCY = 3;

  // page event error codes
  localparam logic [1:0] ERR_NONE = 2'd0;
  localparam logic [1:0] ERR_PAGE_HEADER = 2'd1;
  localparam logic [1:0] ERR_BLOCK_HEADER = 2'd2;
  localparam logic [1:0] ERR_TRUNCATED = 2'd3;

endpackage
