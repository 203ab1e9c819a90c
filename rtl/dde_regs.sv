// Control, status and counter registers
module dde_regs (
  input  logic        core_clk,
  input  logic        rst_n,

  // register access
  input  logic        access,
  input  logic        write,
  input  logic [2:0]  index,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // control and status
  output logic        enable,
  input  logic        page_open,
  input  logic        holds_beat,

  // counter events
  input  logic        count_page,
  input  logic        count_error,
  input  logic [3:0]  count_values,
  input  logic [2:0]  error_seen
);

  localparam logic [31:0] BLOCK_ID = 32'h0dde_0001;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_ERR_STATUS = 3'd3;
  localparam logic [2:0] REG_PAGE_COUNT = 3'd4;
  localparam logic [2:0] REG_VALUE_COUNT = 3'd5;
  localparam logic [2:0] REG_ERROR_COUNT = 3'd6;

  logic [2:0]  error_status;
  logic [31:0] page_count;
  logic [31:0] value_count;
  logic [31:0] error_count;

  logic write_ctrl;
  logic write_errors;
  logic write_pages;
  logic write_values;
  logic write_error_count;

  assign write_ctrl = access && write && index == REG_CTRL;
  assign write_errors = access && write && index == REG_ERR_STATUS;
  assign write_pages = access && write && index == REG_PAGE_COUNT;
  assign write_values = access && write && index == REG_VALUE_COUNT;
  assign write_error_count = access && write && index == REG_ERROR_COUNT;

  // a written counter drops that cycle's increment, and a new error wins
  // over its clear
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      error_status <= 3'd0;
      page_count <= 32'd0;
      value_count <= 32'd0;
      error_count <= 32'd0;
    end else begin
      if (write_ctrl) begin
        enable <= wdata[0];
      end

      if (write_errors) begin
        error_status <= (error_status & ~wdata[2:0]) | error_seen;
      end else begin
        error_status <= error_status | error_seen;
      end

      if (write_pages) begin
        page_count <= wdata;
      end else begin
        page_count <= page_count + 32'(count_page);
      end

      if (write_values) begin
        value_count <= wdata;
      end else begin
        value_count <= value_count + 32'(count_values);
      end

      if (write_error_count) begin
        error_count <= wdata;
      end else begin
        error_count <= error_count + 32'(count_error);
      end
    end
  end

  // read
  always_comb begin
    case (index)
      REG_ID: rdata = BLOCK_ID;
      REG_CTRL: rdata = {31'd0, enable};
      REG_STATUS: rdata = {30'd0, holds_beat, page_open};
      REG_ERR_STATUS: rdata = {29'd0, error_status};
      REG_PAGE_COUNT: rdata = page_count;
      REG_VALUE_COUNT: rdata = value_count;
      REG_ERROR_COUNT: rdata = error_count;
      default: rdata = 32'd0;
    endcase
  end

endmodule
