// Offset scan. Each lane's miniblock totals wait in a four-entry queue, and
// once every lane has a total and a free base slot we take the block. Two adder
// stages turn the carry C and the totals T0..T3 into the exclusive bases
// C, C+T0, C+T0+T1 and C+T0+T1+T2, and a third add forms the next carry from
// the last base. A page's first block uses the page's first value as C.
module dde_scan
  import dde_pkg::*;
(
  input  logic            core_clk,
  input  logic            rst_n,

  // totals
  input  logic [3:0]       tot_valid,
  input  logic [3:0][63:0] tot_sum,
  input  logic            tot_first,
  output logic            tot_credit,

  // bases
  output logic            base_valid,
  output logic [3:0][63:0] base_value,
  input  logic [3:0]       base_credit,

  // first values
  input  logic            fv_valid,
  input  logic [63:0]     fv_value,
  output logic            fv_credit
);

  localparam int SLOT_BITS = $clog2(BASE_SLOTS + 1);

  // total queues, lane 0 also keeps the first-block flag
  logic [3:0]       total_ready;
  logic [3:0][63:0] total_head;
  logic             first_block;
  logic             take_block;

  dde_queue #(.DEPTH(TOTAL_CREDITS), .WIDTH(65)) u_total0 (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .push       (tot_valid[0]),
    .push_data  ({tot_first, tot_sum[0]}),
    .pop        (take_block),
    .head_valid (total_ready[0]),
    .head_data  ({first_block, total_head[0]})
  );

  for (genvar lane = 1; lane < 4; lane++) begin : gen_total
    dde_queue #(.DEPTH(TOTAL_CREDITS), .WIDTH(64)) u_total (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .push       (tot_valid[lane]),
      .push_data  (tot_sum[lane]),
      .pop        (take_block),
      .head_valid (total_ready[lane]),
      .head_data  (total_head[lane])
    );
  end

  // first values
  logic        first_ready;
  logic [63:0] first_head;

  dde_queue #(.DEPTH(FIRST_QUEUE), .WIDTH(64)) u_first (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .push       (fv_valid),
    .push_data  (fv_value),
    .pop        (take_block && first_block),
    .head_valid (first_ready),
    .head_data  (first_head)
  );

  // base slots held in each lane
  logic [3:0][SLOT_BITS-1:0] slots_free;
  logic [3:0]                slot_ready;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_slots
    assign slot_ready[lane] = slots_free[lane] != '0;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        slots_free[lane] <= SLOT_BITS'(BASE_SLOTS);
      end else begin
        slots_free[lane] <= slots_free[lane] + SLOT_BITS'(base_credit[lane]) - SLOT_BITS'(take_block);
      end
    end
  end

  // take a block
  // The carry of one block is ready three cycles after it is taken, so a new
  // block waits while the previous one is in stage A or on the base outputs.
  logic stage_valid;
  logic scan_idle;

  assign scan_idle = !stage_valid && !base_valid;
  assign take_block = scan_idle && (&total_ready) && (&slot_ready) && (first_ready || !first_block);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      base_valid <= 1'b0;
      tot_credit <= 1'b0;
      fv_credit <= 1'b0;
    end else begin
      stage_valid <= take_block;
      base_valid <= stage_valid;
      tot_credit <= take_block;
      fv_credit <= take_block && first_block;
    end
  end

  // stage A
  logic [63:0] carry;
  logic [63:0] carry_in;
  logic [63:0] stage_carry;
  logic [63:0] stage_sum_c0;
  logic [63:0] stage_sum_01;
  logic [63:0] stage_sum_12;
  logic [63:0] stage_total3;

  assign carry_in = first_block ? first_head : carry;

  // loaded every idle cycle, so the registers hold through the block's
  // base and carry cycles
  always_ff @(posedge core_clk) begin
    if (scan_idle) begin
      stage_carry <= carry_in;
      stage_sum_c0 <= carry_in + total_head[0];
      stage_sum_01 <= total_head[0] + total_head[1];
      stage_sum_12 <= total_head[1] + total_head[2];
      stage_total3 <= total_head[3];
    end
  end

  // stage B, bases
  always_ff @(posedge core_clk) begin
    if (stage_valid) begin
      base_value[0] <= stage_carry;
      base_value[1] <= stage_sum_c0;
      base_value[2] <= stage_carry + stage_sum_01;
      base_value[3] <= stage_sum_c0 + stage_sum_12;
    end
  end

  // next carry
  always_ff @(posedge core_clk) begin
    if (base_valid) begin
      carry <= base_value[3] + stage_total3;
    end
  end

endmodule
