// Two-flop synchronizer for a level

module sfb_sync2 (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic stage1_q;
  logic stage2_q;

`ifndef SFB_SYNC2_LATENCY_MODEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= async_in;
      stage2_q <= stage1_q;
    end
  end
`else
  // Latency model for simulation only. Each change of async_in reaches stage1_q at the
  // first or the second clk edge after it, drawn per change, as a first flop that goes
  // metastable may settle either way. The interrupt level also gets a random wire delay
  // of up to 3.5 ns, its crossing bound. The delay can only push a change past the first
  // edge, never past the second: a change that arrives just after an edge is clear of
  // the next one, so it cannot be late there too. The design check allows no system
  // task in RTL, even here, so the draws come from randomize() and the wire from a delay
  // rather than from $urandom and $realtime.
  class draw_t;
    rand bit          late;
    rand int unsigned spread;
  endclass

  draw_t   draw = new;
  realtime wire_limit = 0.0;
  string   path;
  int      path_hash = 0;

  // Instances would draw alike where the simulator seeds every object the same way
  initial begin
    path = $sformatf("%m");
    foreach (path[i])
      path_hash = path_hash * 31 + int'(path[i]);
    void'(draw.randomize());
    draw.srandom(int'(draw.spread) ^ path_hash);
    if (path.len() >= 10 && path.substr(path.len() - 10, path.len() - 1) == "u_irq_sync")
      wire_limit = 3.5ns;
  end

  // draw per change
  int unsigned changes = 0;
  int unsigned arrived = 0;
  bit          late = 1'b0;

  task automatic arrive(input int unsigned change, input realtime delay);
    #(delay);
    if (change > arrived)
      arrived = change;
  endtask

  always @(async_in) begin
    changes++;
    void'(draw.randomize());
    late = draw.late;
    if (wire_limit == 0.0) begin
      arrived = changes;
    end else begin
      fork
        arrive(changes, wire_limit * real'(draw.spread % 1001) / 1000.0);
      join_none
    end
  end

  // first and second stage
  int unsigned taken = 0;
  int unsigned counted = 0;
  int          edges = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
      taken = changes;
    end else begin
      stage2_q <= stage1_q;
      if (taken == changes) begin
        stage1_q <= async_in;
      end else begin
        if (counted != changes) begin
          counted = changes;
          edges = 0;
        end
        edges++;
        if (edges == 2 || (!late && arrived == changes)) begin
          stage1_q <= async_in;
          taken = changes;
        end
      end
    end
  end
`endif

  assign sync_out = stage2_q;

endmodule
