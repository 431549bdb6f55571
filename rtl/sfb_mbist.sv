// Memory BIST controller: March C- on all 15 macros at once through their BIST ports.
// Entry stops the engine, waits for the register port, then forces the functional
// enables low, sets A_BIST_EN a cycle later and starts the march a cycle after that.
// Exit clears A_BIST_EN first and releases the functional enables a cycle later. Each
// step checks mbist_mode again before the next, so a change of the mode during the
// sequence takes effect at the next step, and a march once started runs to its end.

module sfb_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       mode,
  input  logic       stopped,
  input  logic       port_idle,
  input  logic [14:0] fail_bits,

  output logic       active,
  output logic       done,
  output logic       fail,

  // to every wrapper
  output logic       func_hold,
  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_compare,
  output logic       bist_expect,
  output logic       bist_clear
);

  typedef enum logic [3:0] {
    IDLE,
    STOP,
    PORT,
    HOLD,
    ENABLE,
    MARCH,
    FLUSH,
    DONE,
    RELEASE
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  logic       march_clk;
  logic       march_enable;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_phase;
  logic       finished;
  logic [1:0] flush_count;
  logic       compare_pending;
  logic       expect_pending;

  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       read_value;
  logic       write_value;
  logic       issue_write;
  logic       last_address;
  logic [7:0] first_address_next;

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign element_reads  = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign element_down   = element == 3'd3 || element == 3'd4;
  assign read_value     = element == 3'd2 || element == 3'd4;
  assign write_value    = element == 3'd1 || element == 3'd3;
  assign issue_write    = write_phase || !element_reads;
  assign last_address   = element_down ? address == 8'd0 : address == 8'd255;
  assign first_address_next = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      func_hold <= 1'b0;
      bist_en   <= 1'b0;
      done      <= 1'b0;
      fail      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (mode) begin
            state <= STOP;
          end
        end
        STOP: begin
          if (stopped) begin
            state <= mode ? PORT : IDLE;
          end
        end
        PORT: begin
          if (port_idle) begin
            if (mode) begin
              func_hold <= 1'b1;
              state     <= HOLD;
            end else begin
              state <= IDLE;
            end
          end
        end
        HOLD: begin
          if (mode) begin
            bist_en <= 1'b1;
            state   <= ENABLE;
          end else begin
            func_hold <= 1'b0;
            state     <= IDLE;
          end
        end
        ENABLE: begin
          if (mode) begin
            state <= MARCH;
          end else begin
            bist_en <= 1'b0;
            state   <= RELEASE;
          end
        end
        MARCH: begin
          if (finished) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_count == 2'd3) begin
            if (mode) begin
              done  <= 1'b1;
              fail  <= |fail_bits;
              state <= DONE;
            end else begin
              bist_en <= 1'b0;
              state   <= RELEASE;
            end
          end
        end
        DONE: begin
          if (!mode) begin
            done    <= 1'b0;
            fail    <= 1'b0;
            bist_en <= 1'b0;
            state   <= RELEASE;
          end
        end
        RELEASE: begin
          func_hold <= 1'b0;
          state     <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign active = state != IDLE;

  // The collars' sticky fail bits have no reset of their own: bist_clear is high through
  // reset and again just before the march.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_clear <= 1'b1;
    end else begin
      bist_clear <= state == PORT && port_idle && mode;
    end
  end

  // march registers behind a clock gate
  assign march_enable = state == HOLD || state == ENABLE || state == MARCH || state == FLUSH;

  sfb_clock_gate u_march_gate (
    .clk       (clk),
    .enable    (march_enable),
    .scan_en   (scan_en),
    .gated_clk (march_clk)
  );

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      element     <= 3'd0;
      address     <= 8'd0;
      write_phase <= 1'b0;
      finished    <= 1'b0;
      flush_count <= 2'd0;
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_addr   <= 8'd0;
      bist_data   <= 1'b0;
      compare_pending <= 1'b0;
      expect_pending  <= 1'b0;
      bist_compare    <= 1'b0;
      bist_expect     <= 1'b0;
    end else begin
      // Read data reaches the collars two cycles after the read.
      compare_pending <= bist_ren;
      expect_pending  <= bist_data;
      bist_compare    <= compare_pending;
      bist_expect     <= expect_pending;

      if (state == HOLD) begin
        element     <= 3'd0;
        address     <= 8'd0;
        write_phase <= 1'b0;
        finished    <= 1'b0;
        flush_count <= 2'd0;
      end else if ((state == ENABLE && mode) || (state == MARCH && !finished)) begin
        bist_men  <= 1'b1;
        bist_wen  <= issue_write;
        bist_ren  <= ~issue_write;
        bist_addr <= address;
        bist_data <= issue_write ? write_value : read_value;

        if (element_reads && element_writes && !write_phase) begin
          write_phase <= 1'b1;
        end else begin
          write_phase <= 1'b0;
          if (!last_address) begin
            address <= element_down ? address - 8'd1 : address + 8'd1;
          end else if (element == LAST_ELEMENT) begin
            finished <= 1'b1;
          end else begin
            element <= element + 3'd1;
            address <= first_address_next;
          end
        end
      end else begin
        bist_men <= 1'b0;
        bist_wen <= 1'b0;
        bist_ren <= 1'b0;
        if (state == FLUSH) begin
          flush_count <= flush_count + 2'd1;
        end
      end
    end
  end

endmodule
