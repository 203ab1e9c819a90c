// Minimum-delta add and running prefix sum. The sums of the values within a
// cycle are formed one stage ahead, so the loop itself is a single two-input
// 64-bit add. The running sum is cleared by a miniblock's last cycle.
module lane_accum
  import dde_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // values
  input  logic                             value_valid,
  input  logic [LANE_RATE-1:0]             value_mask,
  input  logic                             value_last,
  input  logic [$clog2(4 / LANE_RATE)-1:0] value_column,
  input  logic [5:0]                       value_count,
  input  logic                             value_int64,
  input  logic                             value_first,
  input  logic [LANE_RATE-1:0][63:0]       value_data,
  input  logic [LANE_RATE-1:0][63:0]       value_dmin,

  // local prefix sums
  output logic                             sum_valid,
  output logic [LANE_RATE-1:0]             sum_mask,
  output logic                             sum_end,
  output logic [$clog2(4 / LANE_RATE)-1:0] sum_column,
  output logic [5:0]                       sum_count,
  output logic                             sum_int64,
  output logic                             sum_first,
  output logic [LANE_RATE-1:0][63:0]       sum_data
);

  localparam int COLUMN_BITS = $clog2(4 / LANE_RATE);

  // delta stage
  logic                       delta_valid;
  logic [LANE_RATE-1:0]       delta_mask;
  logic                       delta_last;
  logic [COLUMN_BITS-1:0]     delta_column;
  logic [5:0]                 delta_count;
  logic                       delta_int64;
  logic                       delta_first;
  logic [LANE_RATE-1:0][63:0] delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= value_valid;
    end
  end

  always_ff @(posedge clk) begin
    delta_mask   <= value_mask;
    delta_last   <= value_last;
    delta_column <= value_column;
    delta_count  <= value_count;
    delta_int64  <= value_int64;
    delta_first  <= value_first;
    for (int j = 0; j < LANE_RATE; j++) begin
      delta[j] <= value_data[j] + value_dmin[j];
    end
  end

  // partial sums within the cycle
  logic                       partial_valid;
  logic [LANE_RATE-1:0]       partial_mask;
  logic                       partial_last;
  logic [COLUMN_BITS-1:0]     partial_column;
  logic [5:0]                 partial_count;
  logic                       partial_int64;
  logic                       partial_first;
  logic [LANE_RATE-1:0][63:0] partial;
  logic [LANE_RATE-1:0][63:0] partial_next;

  always_comb begin
    logic [63:0] total;
    total = '0;
    for (int j = 0; j < LANE_RATE; j++) begin
      total           = total + delta[j];
      partial_next[j] = total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_mask   <= delta_mask;
    partial_last   <= delta_last;
    partial_column <= delta_column;
    partial_count  <= delta_count;
    partial_int64  <= delta_int64;
    partial_first  <= delta_first;
    partial        <= partial_next;
  end

  // running sum
  logic [63:0] running;
  logic [63:0] running_next;

  assign running_next = running + partial[LANE_RATE-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= '0;
      sum_valid <= 1'b0;
      sum_end   <= 1'b0;
    end else begin
      if (partial_valid) begin
        running <= partial_last ? 64'd0 : running_next;
      end
      sum_valid <= partial_valid;
      sum_end   <= partial_valid && partial_last;
    end
  end

  always_ff @(posedge clk) begin
    sum_mask   <= partial_mask;
    sum_column <= partial_column;
    sum_count  <= partial_count;
    sum_int64  <= partial_int64;
    sum_first  <= partial_first;
    for (int j = 0; j < LANE_RATE - 1; j++) begin
      sum_data[j] <= running + partial[j];
    end
    sum_data[LANE_RATE-1] <= running_next;
  end

endmodule
