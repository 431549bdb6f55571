// Register port, reg_clk side of the crossing.
// A transfer loads the holding registers and raises the request in one edge, and only
// when the core is out of reset and its busy and acknowledge levels are low. The core's
// acknowledge raises reg_ack with the core's read data. If the core goes into reset
// first, the request is dropped and raised again once the core is back.

module sfb_regport_reg (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // crossing
  output logic        request,
  output logic        reg_alive,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  output logic        hold_write,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic        core_alive,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE,
    REISSUE
  } state_t;

  state_t state;
  logic   core_ack_sync;
  logic   core_busy_sync;
  logic   core_alive_sync;
  logic   core_free;

  sfb_sync2 u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (core_ack),
    .sync_out (core_ack_sync)
  );

  sfb_sync2 u_busy_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (core_busy),
    .sync_out (core_busy_sync)
  );

  sfb_sync2 u_alive_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (core_alive),
    .sync_out (core_alive_sync)
  );

  assign core_free = core_alive_sync & ~core_ack_sync & ~core_busy_sync;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_alive <= 1'b0;
    end else begin
      reg_alive <= 1'b1;
    end
  end

  // handshake
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state     <= IDLE;
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && core_free) begin
            request <= 1'b1;
            state   <= REQUEST;
          end
        end
        REQUEST: begin
          if (core_ack_sync) begin
            reg_ack   <= 1'b1;
            reg_rdata <= core_rdata;
            state     <= ACKNOWLEDGE;
          end else if (!core_alive_sync) begin
            request <= 1'b0;
            state   <= REISSUE;
          end
        end
        ACKNOWLEDGE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            request <= 1'b0;
            state   <= IDLE;
          end
        end
        REISSUE: begin
          if (core_free) begin
            request <= 1'b1;
            state   <= REQUEST;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Holding registers have no reset, so a reset of either side never changes them while
  // the core copies them.
  always_ff @(posedge reg_clk) begin
    if (state == IDLE && reg_req && core_free) begin
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
      hold_write <= reg_write;
    end
  end

endmodule
