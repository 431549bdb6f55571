// Register port, core side: the crossing, the register map, memory access and the
// start and stop of the engine. A transfer starts on a rising edge of the synchronized
// request, copies the holding registers, decides in one cycle whether it is refused, and
// then performs the register or memory access. Memory reads return two cycles after the
// access; the word from the upper band's memories passes one more register, and the
// acknowledge rises once the read data holding register is loaded.

module sfb_regport_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // crossing
  input  logic        request,
  input  logic        reg_alive,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  input  logic        hold_write,
  output logic        core_ack,
  output logic        core_busy,
  output logic        core_alive,
  output logic [31:0] core_rdata,

  // engine start and stop
  output logic        stopped,
  output logic        running,
  output logic        start_clear,
  output logic        stopping,
  input  logic        clearing,
  input  logic        engine_empty,
  input  logic        merge_idle,

  // input link
  output logic [7:0]  beam_enable,
  input  logic [7:0]  beam_active,
  input  logic        order_drop,
  input  logic        disabled_drop,
  input  logic        frame_event,
  input  logic [3:0]  lost_blocks,

  // merge map
  output logic        swap_request,
  input  logic        swap_pending,
  input  logic        active_map,
  output logic        standby_request,
  output logic        standby_write,
  output logic [7:0]  standby_addr,
  output logic [31:0] standby_wdata,
  input  logic        standby_grant,
  input  logic [31:0] standby_rdata,

  // modulation and tap memories
  output logic        coef_en,
  output logic        coef_write,
  output logic [2:0]  coef_select,
  output logic [7:0]  coef_addr,
  output logic        coef_half,
  output logic [31:0] coef_wdata,
  input  logic [63:0] mod_rdata0,
  input  logic [63:0] mod_rdata1,
  input  logic [31:0] tap_rdata,

  // memory BIST
  input  logic        mbist_active,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [14:0] mbist_fail_bits,
  output logic        port_idle,
  output logic [4:0]  mbist_inject
);

  localparam logic [31:0] ID_VALUE = 32'h5FB0_0001;

  localparam logic [3:0] ADDR_ID             = 4'h0;
  localparam logic [3:0] ADDR_CTRL           = 4'h1;
  localparam logic [3:0] ADDR_STATUS         = 4'h2;
  localparam logic [3:0] ADDR_BEAM_ENABLE    = 4'h3;
  localparam logic [3:0] ADDR_ERR            = 4'h4;
  localparam logic [3:0] ADDR_ORDER_DROPS    = 4'h5;
  localparam logic [3:0] ADDR_DISABLED_DROPS = 4'h6;
  localparam logic [3:0] ADDR_LOST_BLOCKS    = 4'h7;
  localparam logic [3:0] ADDR_FRAMES         = 4'h8;
  localparam logic [3:0] ADDR_MBIST_FAIL     = 4'h9;
  localparam logic [3:0] ADDR_MBIST_INJECT   = 4'hA;

  localparam int SELECT_MOD0 = 0;
  localparam int SELECT_MOD1 = 1;
  localparam int SELECT_TAP  = 2;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_EXECUTE,
    PORT_WAIT,
    PORT_CAPTURE,
    PORT_MERGE,
    PORT_ACKNOWLEDGE
  } port_state_t;

  typedef enum logic [1:0] {
    ENGINE_STOPPED,
    ENGINE_CLEARING,
    ENGINE_RUNNING,
    ENGINE_STOPPING
  } engine_state_t;

  port_state_t   port_state;
  engine_state_t engine_state;

  logic        request_sync;
  logic        request_seen;
  logic        reg_alive_sync;
  logic        request_rise;

  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_write;

  logic        register_hit;
  logic        map_hit;
  logic        mod_hit;
  logic        tap_hit;
  logic        memory_hit;
  logic        bist_blocked;
  logic        coef_blocked;
  logic        standby_blocked;

  logic        is_register;
  logic        is_map;
  logic        is_coef;
  logic        config_load;
  logic        config_clk;
  logic        register_write;

  logic        run;
  logic [3:0]  error_bits;
  logic [3:0]  error_set;
  logic [15:0] order_drops;
  logic [15:0] disabled_drops;
  logic [15:0] lost_block_count;
  logic [16:0] lost_block_sum;
  logic [15:0] frames;
  logic [31:0] register_value;
  logic [31:0] memory_value;
  logic [31:0] upper_value;
  logic [31:0] upper_q;
  logic        clear_seen;
  logic [1:0]  drain_count;

  // The request synchronizer has no reset, so after a core reset it shows the true level
  // at once and the edge detector below, which resets to "high seen", ignores a request
  // that is still up from before.
  sfb_sync2 u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  sfb_sync2 u_reg_alive_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (reg_alive),
    .sync_out (reg_alive_sync)
  );

  assign request_rise = request_sync & ~request_seen & reg_alive_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
      core_alive   <= 1'b0;
    end else begin
      request_seen <= request_sync;
      core_alive   <= 1'b1;
    end
  end

  // copy on request rise
  always_ff @(posedge clk) begin
    if (port_state == PORT_IDLE && request_rise) begin
      access_addr  <= hold_addr;
      access_wdata <= hold_wdata;
      access_write <= hold_write;
    end
  end

  // address decode
  assign register_hit    = access_addr[15:4] == 12'h000 && access_addr[3:0] <= ADDR_MBIST_INJECT;
  assign map_hit         = access_addr[15:8] == 8'h10;
  assign mod_hit         = access_addr[15:10] == 6'b0010_00;
  assign tap_hit         = access_addr[15:8] == 8'h30;
  assign memory_hit      = map_hit | mod_hit | tap_hit;
  assign bist_blocked    = memory_hit & mbist_active;
  assign coef_blocked    = (mod_hit | tap_hit) & ~mbist_active & ~stopped;
  assign standby_blocked = map_hit & ~mbist_active & access_write & swap_pending;

  always_comb begin
    error_set = 4'd0;
    if (port_state == PORT_DECODE) begin
      error_set[0] = standby_blocked;
      error_set[1] = coef_blocked;
      error_set[2] = ~register_hit & ~memory_hit;
      error_set[3] = bist_blocked;
    end
  end

  // transfer sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state  <= PORT_IDLE;
      core_ack    <= 1'b0;
      core_busy   <= 1'b0;
      is_register <= 1'b0;
      is_map      <= 1'b0;
      is_coef     <= 1'b0;
      config_load <= 1'b0;
    end else begin
      config_load <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          if (request_rise) begin
            core_busy  <= 1'b1;
            port_state <= PORT_DECODE;
          end
        end
        PORT_DECODE: begin
          is_register <= register_hit;
          is_map      <= map_hit & ~bist_blocked & ~standby_blocked;
          is_coef     <= (mod_hit | tap_hit) & ~bist_blocked & ~coef_blocked;
          config_load <= register_hit & access_write
                         & (access_addr[3:0] == ADDR_BEAM_ENABLE || access_addr[3:0] == ADDR_MBIST_INJECT);
          port_state  <= PORT_EXECUTE;
        end
        PORT_EXECUTE: begin
          if (is_map) begin
            if (standby_grant) begin
              port_state <= access_write ? PORT_ACKNOWLEDGE : PORT_WAIT;
              core_ack   <= access_write;
            end
          end else if (is_coef) begin
            port_state <= access_write ? PORT_ACKNOWLEDGE : PORT_WAIT;
            core_ack   <= access_write;
          end else begin
            port_state <= PORT_ACKNOWLEDGE;
            core_ack   <= 1'b1;
          end
        end
        PORT_WAIT: begin
          port_state <= PORT_CAPTURE;
        end
        PORT_CAPTURE: begin
          port_state <= PORT_MERGE;
        end
        PORT_MERGE: begin
          port_state <= PORT_ACKNOWLEDGE;
          core_ack   <= 1'b1;
        end
        PORT_ACKNOWLEDGE: begin
          if (!request_sync) begin
            core_ack   <= 1'b0;
            core_busy  <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  assign port_idle      = port_state == PORT_IDLE || port_state == PORT_ACKNOWLEDGE;
  assign register_write = port_state == PORT_EXECUTE && is_register && access_write;

  // memory access
  assign standby_request = port_state == PORT_EXECUTE && is_map;
  assign standby_write   = access_write;
  assign standby_addr    = access_addr[7:0];
  assign standby_wdata   = access_wdata;

  assign coef_en            = port_state == PORT_EXECUTE && is_coef;
  assign coef_write         = access_write;
  assign coef_select[SELECT_MOD0] = mod_hit & ~access_addr[9];
  assign coef_select[SELECT_MOD1] = mod_hit & access_addr[9];
  assign coef_select[SELECT_TAP]  = tap_hit;
  assign coef_addr          = tap_hit ? access_addr[7:0] : access_addr[8:1];
  assign coef_half          = access_addr[0];
  assign coef_wdata         = access_wdata;

  // The merge maps and the modulation memories sit in the upper band and the port in the
  // lower one. Their word is chosen and registered on its own, so that one 32-bit word
  // crosses the macro spine instead of the six that the choice reads.
  always_comb begin
    if (is_map) begin
      upper_value = standby_rdata;
    end else if (access_addr[9]) begin
      upper_value = coef_half ? mod_rdata1[63:32] : mod_rdata1[31:0];
    end else begin
      upper_value = coef_half ? mod_rdata0[63:32] : mod_rdata0[31:0];
    end
  end

  // Data register with no reset, loaded on every cycle; the port reads it only in
  // PORT_MERGE, the cycle after PORT_CAPTURE, when it holds the word of this access.
  always_ff @(posedge clk) begin
    upper_q <= upper_value;
  end

  assign memory_value = tap_hit ? tap_rdata : upper_q;

  // register reads
  always_comb begin
    register_value = 32'd0;
    case (access_addr[3:0])
      ADDR_ID:             register_value = ID_VALUE;
      ADDR_CTRL:           register_value = {31'd0, run};
      ADDR_STATUS:         register_value = {25'd0, mbist_fail, mbist_done, mbist_active, active_map, swap_pending,
                                             engine_state == ENGINE_CLEARING, stopped};
      ADDR_BEAM_ENABLE:    register_value = {16'd0, beam_active, beam_enable};
      ADDR_ERR:            register_value = {28'd0, error_bits};
      ADDR_ORDER_DROPS:    register_value = {16'd0, order_drops};
      ADDR_DISABLED_DROPS: register_value = {16'd0, disabled_drops};
      ADDR_LOST_BLOCKS:    register_value = {16'd0, lost_block_count};
      ADDR_FRAMES:         register_value = {16'd0, frames};
      ADDR_MBIST_FAIL:     register_value = {17'd0, mbist_fail_bits};
      ADDR_MBIST_INJECT:   register_value = {27'd0, mbist_inject};
      default:             register_value = 32'd0;
    endcase
  end

  // Read data holding register, no reset: the reg_clk side copies it after the
  // acknowledge and neither reset may change it meanwhile.
  always_ff @(posedge clk) begin
    if (port_state == PORT_EXECUTE && !is_map && !is_coef) begin
      core_rdata <= (is_register && !access_write) ? register_value : 32'd0;
    end else if (port_state == PORT_EXECUTE && access_write) begin
      core_rdata <= 32'd0;
    end else if (port_state == PORT_MERGE) begin
      core_rdata <= memory_value;
    end
  end

  // The BIST holds run at 0 and ignores swap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      swap_request <= 1'b0;
    end else begin
      swap_request <= register_write && access_addr[3:0] == ADDR_CTRL && access_wdata[1] && !mbist_active;
      if (mbist_active) begin
        run <= 1'b0;
      end else if (register_write && access_addr[3:0] == ADDR_CTRL) begin
        run <= access_wdata[0];
      end
    end
  end

  // BEAM_ENABLE and MBIST_INJECT behind a clock gate
  sfb_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_load),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_enable  <= 8'd0;
      mbist_inject <= 5'd0;
    end else if (access_addr[3:0] == ADDR_BEAM_ENABLE) begin
      beam_enable <= access_wdata[7:0];
    end else begin
      mbist_inject <= access_wdata[4:0];
    end
  end

  // A bit set in the cycle of its clear stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_bits <= 4'd0;
    end else if (register_write && access_addr[3:0] == ADDR_ERR) begin
      error_bits <= (error_bits & ~access_wdata[3:0]) | error_set;
    end else begin
      error_bits <= error_bits | error_set;
    end
  end

  // A write clears a counter and wins over an increment in the same cycle.
  assign lost_block_sum = {1'b0, lost_block_count} + {13'd0, lost_blocks};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_drops      <= 16'd0;
      disabled_drops   <= 16'd0;
      lost_block_count <= 16'd0;
      frames           <= 16'd0;
    end else begin
      if (register_write && access_addr[3:0] == ADDR_ORDER_DROPS) begin
        order_drops <= 16'd0;
      end else if (order_drop && order_drops != 16'hFFFF) begin
        order_drops <= order_drops + 16'd1;
      end

      if (register_write && access_addr[3:0] == ADDR_DISABLED_DROPS) begin
        disabled_drops <= 16'd0;
      end else if (disabled_drop && disabled_drops != 16'hFFFF) begin
        disabled_drops <= disabled_drops + 16'd1;
      end

      if (register_write && access_addr[3:0] == ADDR_LOST_BLOCKS) begin
        lost_block_count <= 16'd0;
      end else if (lost_block_sum[16]) begin
        lost_block_count <= 16'hFFFF;
      end else begin
        lost_block_count <= lost_block_sum[15:0];
      end

      if ((register_write && access_addr[3:0] == ADDR_FRAMES) || start_clear) begin
        frames <= 16'd0;
      end else if (frame_event) begin
        frames <= frames + 16'd1;
      end
    end
  end

  // engine start and stop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_STOPPED;
      start_clear  <= 1'b0;
      clear_seen   <= 1'b0;
      drain_count  <= 2'd0;
    end else begin
      start_clear <= 1'b0;
      case (engine_state)
        ENGINE_STOPPED: begin
          if (run) begin
            start_clear  <= 1'b1;
            clear_seen   <= 1'b0;
            engine_state <= ENGINE_CLEARING;
          end
        end
        ENGINE_CLEARING: begin
          if (clearing) begin
            clear_seen <= 1'b1;
          end else if (clear_seen) begin
            engine_state <= run ? ENGINE_RUNNING : ENGINE_STOPPING;
          end
        end
        ENGINE_RUNNING: begin
          if (!run) begin
            engine_state <= ENGINE_STOPPING;
          end
        end
        ENGINE_STOPPING: begin
          // Empty must hold for four cycles, so that a block launched in the cycle stopping rose is seen.
          if (!engine_empty || !merge_idle) begin
            drain_count <= 2'd0;
          end else if (drain_count != 2'd3) begin
            drain_count <= drain_count + 2'd1;
          end else begin
            drain_count  <= 2'd0;
            engine_state <= ENGINE_STOPPED;
          end
        end
        default: begin
          engine_state <= ENGINE_STOPPED;
        end
      endcase
    end
  end

  assign stopped  = engine_state == ENGINE_STOPPED;
  assign running  = engine_state == ENGINE_RUNNING;
  assign stopping = engine_state == ENGINE_STOPPING;

endmodule
