// APB slave for the core-domain registers. The APB side holds the address,
// write data and direction, raises a request one apb_clk cycle later and waits
// for the core's acknowledge, a four-phase handshake through a synchronizer
// each way. The core side performs the access once per request and keeps the
// read result in a register that only a read loads.
module apb_bridge (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_rst_async_n,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_access,
  output logic        reg_write,
  output logic [2:0]  reg_index,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_ARM,
    BUS_WAIT,
    BUS_DONE
  } bus_state_t;

  bus_state_t  state;
  logic        request;
  logic        ack_seen;
  logic        core_up;

  // Held access, no reset. A reset here could clear these while the request
  // flop still loads a 1 through reset-tree skew, and the core would write
  // garbage. They load one cycle before the request rises and stay until the
  // acknowledge has fallen.
  logic [9:0]  hold_word;
  logic [31:0] hold_wdata;
  logic        hold_write;

  logic [31:0] read_return;
  logic        core_ack;

  sync_2ff u_ack_sync (
    .clk (apb_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  sync_2ff u_core_up_sync (
    .clk (apb_clk),
    .d   (core_rst_async_n),
    .q   (core_up)
  );

  always_ff @(posedge apb_clk) begin
    if (state == BUS_IDLE && psel && !ack_seen) begin
      hold_word <= paddr[11:2];
      hold_wdata <= pwdata;
      hold_write <= pwrite;
    end
  end

  // registers above 0x018 do not exist
  logic bad_address;

  assign bad_address = hold_word > 10'd6;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state <= BUS_IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      case (state)
        BUS_IDLE: begin
          if (psel && !ack_seen) begin
            state <= BUS_ARM;
          end
        end

        BUS_ARM: begin
          if (!core_up || bad_address) begin
            state <= BUS_DONE;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
          end else begin
            state <= BUS_WAIT;
            request <= 1'b1;
          end
        end

        BUS_WAIT: begin
          if (!core_up) begin
            state <= BUS_DONE;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
          end else if (ack_seen) begin
            state <= BUS_DONE;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b0;
            prdata <= hold_write ? 32'd0 : read_return;
          end
        end

        BUS_DONE: begin
          state <= BUS_IDLE;
          pready <= 1'b0;
          pslverr <= 1'b0;
        end

        default: begin
          state <= BUS_IDLE;
        end
      endcase
    end
  end

  // core side
  logic request_seen;

  sync_2ff u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  // The acknowledge follows the synchronized request, so each request gives
  // one access. It is gated with the core's reset to keep a read result
  // that is already on its way to the APB side.
  assign reg_access = request_seen && !core_ack && core_rst_n;
  assign reg_write = hold_write;
  assign reg_index = hold_word[2:0];
  assign reg_wdata = hold_wdata;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= request_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_access && !hold_write) begin
      read_return <= reg_rdata;
    end
  end

endmodule
